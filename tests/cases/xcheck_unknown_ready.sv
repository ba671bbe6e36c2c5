// Stand-in top whose hdr_ready stays unknown after reset, for the four-state check.
module mcp_top (
  input  logic clk, input logic rst_n,
  input  logic hdr_valid, output logic hdr_ready, input logic [181:0] hdr_data,
  input  logic [63:0] link_live, input logic [63:0] link_deq,
  output logic [3:0] cp_valid, input logic cp_ready, output logic [599:0] cp_data,
  input  logic apb_clk, input logic apb_rst_n, input logic apb_psel, input logic apb_penable,
  input  logic apb_pwrite, input logic [11:0] apb_paddr, input logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata, output logic apb_pready, output logic apb_pslverr,
  input  logic scan_clk, input logic scan_mode, input logic scan_en, input logic [15:0] scan_in,
  output logic [15:0] scan_out);
  logic ready_q; always @(posedge clk) ready_q <= ready_q ^ hdr_valid; assign hdr_ready = ready_q;
  assign cp_valid = '0;
  assign cp_data = '0;
  assign apb_prdata = '0;
  assign apb_pready = apb_psel & apb_penable & apb_rst_n;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;
endmodule
