// Ingress: header register, credit check and issue of a header part by part.
module mcp_ingress #(
  parameter  int LANES       = 8,
  parameter  int QUEUE_DEPTH = 6,
  localparam int PARTS       = 16 / LANES,
  localparam int PART_BITS   = $clog2(PARTS),
  localparam int ROW_BITS    = 6 + PART_BITS,
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1),
  localparam int PICK_DELAY  = 4               // issue to the lane pick register
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,

  // Header port
  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  input  logic [181:0]            hdr_data,

  // Flow control
  input  logic                    issue_hold,
  input  logic                    credit_return,
  output logic                    pipeline_empty,
  output logic                    cell_accept,

  // Issue to the lanes, cycle 1 + part
  output logic                    issue_valid,
  output logic [ROW_BITS-1:0]     issue_row,
  output logic [LANES-1:0]        issue_present,
  output logic [LANES-1:0][5:0]   issue_offset,

  // Cell context to the split unit, cycle 1
  output logic                    ctx_valid,
  output logic [127:0]            ctx_bitmap,
  output logic [15:0]             ctx_handle,

  // Part marker alongside the lane picks, cycle 5 + part
  output logic                    pick_part_valid,
  output logic [PART_BITS-1:0]    pick_part_index
);

  // HEADER REGISTER

  logic         accept;
  logic         header_clk;
  logic [5:0]   segment;
  logic [127:0] bitmap;
  logic [31:0]  flow_hash;
  logic [15:0]  handle;

  assign accept = hdr_valid & hdr_ready;

  // hdr_valid arrives too late for a clock gate enable, so the gate opens on
  // hdr_ready alone and hdr_valid loads the registers.
  mcp_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (hdr_ready),
    .test_en   (test_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (hdr_valid) begin
      segment   <= hdr_data[181:176];
      bitmap    <= hdr_data[175:48];
      flow_hash <= hdr_data[47:16];
      handle    <= hdr_data[15:0];
    end
  end

  // PART SEQUENCE

  logic [PART_BITS-1:0] part;
  logic                 next_valid;
  logic [PART_BITS-1:0] next_part;

  always_comb begin
    next_valid = 1'b0;
    next_part  = '0;
    if (accept) begin
      next_valid = 1'b1;
    end else if (issue_valid && part != PART_BITS'(PARTS - 1)) begin
      next_valid = 1'b1;
      next_part  = part + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      part        <= '0;
    end else begin
      issue_valid <= next_valid;
      part        <= next_part;
    end
  end

  // CREDITS

  // Credits count every header accepted and not yet freed by the split unit,
  // including the one accepted in this cycle, so a header accepted next cycle
  // always finds an entry. The returned credit is used straight from the
  // split unit's register, because one more register here would stretch the
  // credit loop to thirteen cycles, which six entries cannot cover at one
  // header every two cycles.
  logic [CREDIT_BITS-1:0] credits_used;
  logic [CREDIT_BITS-1:0] next_used;

  always_comb begin
    next_used = credits_used;
    if (accept && !credit_return) begin
      next_used = credits_used + 1'b1;
    end else if (!accept && credit_return) begin
      next_used = credits_used - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= '0;
    end else begin
      credits_used <= next_used;
    end
  end

  // READY

  // A new header may arrive in the last issue cycle of the previous one.
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= ~issue_hold
                 & (next_used < CREDIT_BITS'(QUEUE_DEPTH))
                 & (~next_valid | (next_part == PART_BITS'(PARTS - 1)));
    end
  end

  // ISSUE FIELDS

  // Group g = part * LANES + lane starts at hash bits (2g + i) mod 32.
  logic [63:0] hash_twice;

  assign hash_twice = {flow_hash, flow_hash};

  always_comb begin
    issue_present = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      issue_offset[lane] = '0;
      for (int index = 0; index < PARTS; index++) begin
        if (part == PART_BITS'(index)) begin
          issue_present[lane] = |bitmap[8 * (index * LANES + lane) +: 8];
          issue_offset[lane]  = hash_twice[(2 * (index * LANES + lane)) % 32 +: 6];
        end
      end
    end
  end

  assign issue_row = ROW_BITS'({8'(part >> 1), segment, part[0]});

  // CONTEXT

  assign ctx_valid   = issue_valid & (part == '0);
  assign ctx_bitmap  = bitmap;
  assign ctx_handle  = handle;
  assign cell_accept = ctx_valid;

  // PARTS IN FLIGHT

  logic                 flight_valid [1:PICK_DELAY];
  logic [PART_BITS-1:0] flight_part  [1:PICK_DELAY];
  logic                 any_in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= PICK_DELAY; stage++) begin
        flight_valid[stage] <= 1'b0;
      end
    end else begin
      flight_valid[1] <= issue_valid;
      for (int stage = 2; stage <= PICK_DELAY; stage++) begin
        flight_valid[stage] <= flight_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_part[1] <= part;
    for (int stage = 2; stage <= PICK_DELAY; stage++) begin
      flight_part[stage] <= flight_part[stage - 1];
    end
  end

  always_comb begin
    any_in_flight = 1'b0;
    for (int stage = 1; stage <= PICK_DELAY; stage++) begin
      any_in_flight = any_in_flight | flight_valid[stage];
    end
  end

  assign pick_part_valid = flight_valid[PICK_DELAY];
  assign pick_part_index = flight_part[PICK_DELAY];

  // The last part's usage write happens in the cycle that the marker is out,
  // and a raised ready could still take a header.
  assign pipeline_empty = ~hdr_ready & ~issue_valid & ~any_in_flight;

endmodule
