// Link state registers at the north edge, repeated once towards the core.
module mcp_link_in (
  input  logic        clk,
  input  logic [63:0] link_live,
  input  logic [63:0] link_deq,
  input  logic [63:0] link_disable,
  output logic [63:0] live,
  output logic [63:0] live_next,     // the value live takes at the next edge
  output logic [63:0] deq
);

  logic [63:0] live_edge;
  logic [63:0] deq_edge;

  assign live_next = live_edge & ~link_disable;

  // These registers load every cycle, so they carry port values again after
  // two cycles of any reset and need none of their own. The disable mask is
  // applied behind the edge register, so the north input path stays one
  // register to the pin.
  always_ff @(posedge clk) begin
    live_edge <= link_live;
    deq_edge  <= link_deq;
    live      <= live_next;
    deq       <= deq_edge;
  end

endmodule
