// Pending counters, fill classes and the mask of live links that are not hot.
module mcp_fill #(
  parameter  int LANES     = 8,
  localparam int PARTS     = 16 / LANES,
  localparam int PART_BITS = $clog2(PARTS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  // Lane picks, cycle t + 1 for picks registered at the end of t
  input  logic                  part_valid,
  input  logic [PART_BITS-1:0]  part_index,
  input  logic [LANES-1:0]      pick_valid,
  input  logic [LANES-1:0][5:0] pick_link,

  // Dequeue strobes, cycle d + 2
  input  logic [63:0]           deq,

  // Live mask that the link input registers at this edge
  input  logic [63:0]           live_next,

  // Thresholds
  input  logic [7:0]            thresh1,
  input  logic [7:0]            thresh2,
  input  logic [7:0]            thresh3,

  output logic [127:0]          fill_class,   // link k at [2k+1:2k]
  output logic [63:0]           cool          // live and not in class 3
);

  // RAISES

  // A later part of a header raises only links that its earlier parts did
  // not, so each header raises a link once. The picks are decoded before
  // their register to leave the counter cycle to the count and the compare.
  logic [63:0] picked;
  logic [63:0] raised;
  logic [63:0] raise;
  logic        first_part;

  always_comb begin
    picked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick_valid[lane]) begin
        picked[pick_link[lane]] = 1'b1;
      end
    end
  end

  assign first_part = part_valid & (part_index == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      raise <= '0;
    end else if (first_part) begin
      raise <= picked;
    end else begin
      raise <= picked & ~raised;
    end
  end

  always_ff @(posedge clk) begin
    if (first_part) begin
      raised <= picked;
    end else begin
      raised <= raised | picked;
    end
  end

  // COUNTERS AND CLASSES

  logic [7:0] count      [64];
  logic [7:0] next_count [64];
  logic [1:0] next_class [64];

  always_comb begin
    for (int link = 0; link < 64; link++) begin
      next_count[link] = count[link];
      if (raise[link] && !deq[link] && count[link] != 8'd255) begin
        next_count[link] = count[link] + 8'd1;
      end else if (!raise[link] && deq[link] && count[link] != 8'd0) begin
        next_count[link] = count[link] - 8'd1;
      end

      if (next_count[link] >= thresh3) begin
        next_class[link] = 2'd3;
      end else if (next_count[link] >= thresh2) begin
        next_class[link] = 2'd2;
      end else if (next_count[link] >= thresh1) begin
        next_class[link] = 2'd1;
      end else begin
        next_class[link] = 2'd0;
      end
    end
  end

  for (genvar link = 0; link < 64; link++) begin : g_counter
    logic       count_clk;
    logic [7:0] value;

    mcp_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (rst | raise[link] | deq[link]),
      .test_en   (test_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        value <= 8'd0;
      end else begin
        value <= next_count[link];
      end
    end

    assign count[link] = value;
  end

  // Classes follow the thresholds every cycle, not only on a count change.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_class <= '0;
    end else begin
      for (int link = 0; link < 64; link++) begin
        fill_class[2 * link +: 2] <= next_class[link];
      end
    end
  end

  // COOL MASK REPEAT

  // Live AND NOT hot is formed ahead of the register, from the live mask that
  // the link input registers at the same edge and the class 3 flags, so that
  // L1 applies one mask to the read data. The hot flags count as 0 in reset,
  // where the live mask has no reset of its own.
  always_ff @(posedge clk) begin
    for (int link = 0; link < 64; link++) begin
      cool[link] <= live_next[link] & (rst | ~&fill_class[2 * link +: 2]);
    end
  end

endmodule
