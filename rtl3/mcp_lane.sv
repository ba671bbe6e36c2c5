// Group lane: filters the candidate links of one group per cycle and picks one.
module mcp_lane #(
  parameter  int LANES     = 8,
  parameter  int LANE      = 0,
  localparam int PARTS     = 16 / LANES,
  localparam int PART_BITS = $clog2(PARTS),
  localparam int BANKS     = 8 / LANES,
  localparam int LANE_BITS = $clog2(LANES),
  localparam int ROW_BITS  = 6 + PART_BITS
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,       // group scan enable
  input  logic                test_mode,     // scan_mode, stops the SRAMs

  // Issue, cycle 1
  input  logic                issue_valid,
  input  logic [ROW_BITS-1:0] issue_row,
  input  logic                issue_present,
  input  logic [5:0]          issue_offset,

  // Link state
  input  logic [63:0]         live,
  input  logic [63:0]         cool,          // live and not hot

  // Picks, registered at the end of cycle 4
  output logic                pick_valid,
  output logic [5:0]          pick_link,
  output logic                drop,

  // Reachability writes and clears
  input  logic                reach_wr_valid,
  input  logic [9:0]          reach_wr_group,
  input  logic [63:0]         reach_wr_data,
  input  logic                clear_valid,
  input  logic [6:0]          clear_row,
  input  logic                clear_reach,
  input  logic                bypass_flush
);

  // Row {part / 2, segment, part[0]} is bank part / 2 at address {segment, part[0]}.
  function automatic int bank_of(input logic [ROW_BITS-1:0] row);
    return int'(row) >> 7;
  endfunction

  // ISSUE

  logic [6:0]          read_address;
  logic [BANKS-1:0]    read_enable;
  logic                in_active;
  logic [ROW_BITS-1:0] in_row;
  logic [5:0]          in_offset;

  assign read_address = issue_row[6:0];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_enable[bank] = issue_valid & issue_present & (bank_of(issue_row) == bank);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_active <= 1'b0;
    end else begin
      in_active <= issue_valid & issue_present;
    end
  end

  always_ff @(posedge clk) begin
    in_row    <= issue_row;
    in_offset <= issue_offset;
  end

  // MEMORIES

  logic [63:0] reach_read_data [BANKS];
  logic [63:0] usage_read_data [BANKS];
  logic        reach_write_enable [BANKS];
  logic        usage_write_enable [BANKS];
  logic [6:0]  reach_write_address;
  logic [63:0] reach_write_data;
  logic [6:0]  usage_write_address;
  logic [63:0] usage_write_data;
  logic [63:0] usage_write_mask;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mcp_sram_2p u_reach (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address),
      .read_data     (reach_read_data[bank]),
      .write_enable  (reach_write_enable[bank]),
      .write_address (reach_write_address),
      .write_data    (reach_write_data),
      .write_mask    ({64{1'b1}})
    );

    mcp_sram_2p u_usage (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address),
      .read_data     (usage_read_data[bank]),
      .write_enable  (usage_write_enable[bank]),
      .write_address (usage_write_address),
      .write_data    (usage_write_data),
      .write_mask    (usage_write_mask)
    );
  end

  // L1 REACH AND LOAD FILTER

  logic [63:0]         reach;
  logic [63:0]         candidates;
  logic [63:0]         cool_candidates;
  logic [63:0]         loaded;
  logic                l1_clk;
  logic                l1_active;
  logic [63:0]         l1_candidates;
  logic [63:0]         l1_usage;
  logic [ROW_BITS-1:0] l1_row;
  logic [5:0]          l1_offset;
  logic                l1_hit;         // entry 1 on this row in L2

  assign reach           = reach_read_data[bank_of(in_row)];
  assign candidates      = reach & live;
  assign cool_candidates = reach & cool;
  assign loaded          = (|cool_candidates) ? cool_candidates : candidates;

  // L1 OLDER USAGE WRITES

  // The usage read of this row can miss the writes of the last three cycles,
  // so they are replayed over it, oldest first, to leave the newest on top.
  // The older two are applied here, where the SRAM read leaves time, and
  // entry 1 in L2. Seen from L1, entry 3 is still the history register and
  // entry 2 the pick register.
  logic        older_hit     [2:3];
  logic [5:0]  older_link    [2:3];
  logic        older_restart [2:3];
  logic [63:0] usage_replayed;

  always_comb begin
    usage_replayed = usage_read_data[bank_of(in_row)];
    for (int entry = 3; entry >= 2; entry--) begin
      if (older_hit[entry]) begin
        if (older_restart[entry]) begin
          usage_replayed = 64'd1 << older_link[entry];
        end else begin
          usage_replayed = usage_replayed | (64'd1 << older_link[entry]);
        end
      end
    end
  end

  mcp_clock_gate u_l1_gate (
    .clk       (clk),
    .enable    (in_active),
    .test_en   (test_en),
    .gated_clk (l1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_active <= 1'b0;
    end else begin
      l1_active <= in_active;
    end
  end

  always_ff @(posedge l1_clk) begin
    l1_candidates <= loaded;
    l1_usage      <= usage_replayed;
    l1_row        <= in_row;
    l1_offset     <= in_offset;
  end

  // L2 USAGE FILTER

  // Entry 1, the newest usage write, is the pick register itself, whose row
  // is written at the end of this cycle. It goes over the older two.
  logic                entry_hit;
  logic [5:0]          entry_link;
  logic                entry_restart;

  logic [63:0]         usage;
  logic [63:0]         fresh;
  logic                restart;
  logic                l2_clk;
  logic                l2_active;
  logic [63:0]         l2_final;
  logic                l2_restart;
  logic [ROW_BITS-1:0] l2_row;
  logic [5:0]          l2_offset;

  always_comb begin
    usage = l1_usage;
    if (entry_hit) begin
      if (entry_restart) begin
        usage = 64'd1 << entry_link;
      end else begin
        usage = usage | (64'd1 << entry_link);
      end
    end
  end

  assign fresh   = l1_candidates & ~usage;
  assign restart = ~|fresh;

  mcp_clock_gate u_l2_gate (
    .clk       (clk),
    .enable    (l1_active),
    .test_en   (test_en),
    .gated_clk (l2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_active <= 1'b0;
    end else begin
      l2_active <= l1_active;
    end
  end

  always_ff @(posedge l2_clk) begin
    l2_final   <= restart ? l1_candidates : fresh;
    l2_restart <= restart;
    l2_row     <= l1_row;
    l2_offset  <= l1_offset;
  end

  // L3 PICK

  // Two searches replace the rotation: the first link at or above the offset
  // wins, and otherwise the lowest link overall.
  logic [63:0] upper;
  logic        upper_found;
  logic [5:0]  upper_index;
  logic        any_found;
  logic [5:0]  any_index;

  always_comb begin
    for (int link = 0; link < 64; link++) begin
      upper[link] = l2_final[link] & (6'(link) >= l2_offset);
    end
  end

  mcp_find_first #(.WIDTH(64)) u_upper_first (
    .request (upper),
    .found   (upper_found),
    .index   (upper_index)
  );

  mcp_find_first #(.WIDTH(64)) u_any_first (
    .request (l2_final),
    .found   (any_found),
    .index   (any_index)
  );

  logic                pick_restart;
  logic [ROW_BITS-1:0] pick_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      drop       <= 1'b0;
    end else begin
      pick_valid <= l2_active & any_found;
      drop       <= l2_active & ~any_found;
    end
  end

  always_ff @(posedge clk) begin
    pick_link    <= upper_found ? upper_index : any_index;
    pick_restart <= l2_restart;
    pick_row     <= l2_row;
  end

  // BYPASS HISTORY

  logic                history_valid;
  logic [ROW_BITS-1:0] history_row;
  logic [5:0]          history_link;
  logic                history_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= pick_valid & ~bypass_flush;
    end
  end

  always_ff @(posedge clk) begin
    history_row     <= pick_row;
    history_link    <= pick_link;
    history_restart <= pick_restart;
  end

  // Rows are matched in L1, on the registers that hold or become the entries,
  // to keep the compares out of L2.
  always_comb begin
    older_hit[2]     = pick_valid & ~bypass_flush & (pick_row == in_row);
    older_link[2]    = pick_link;
    older_restart[2] = pick_restart;
    older_hit[3]     = history_valid & ~bypass_flush & (history_row == in_row);
    older_link[3]    = history_link;
    older_restart[3] = history_restart;
  end

  always_ff @(posedge l1_clk) begin
    l1_hit <= l2_active & (l2_row == in_row);
  end

  // Entry 1 was still in L3 when its row was matched, so its pick is checked here.
  assign entry_hit     = l1_hit & pick_valid;
  assign entry_link    = pick_link;
  assign entry_restart = pick_restart;

  // USAGE WRITE, CYCLE 5

  logic [63:0] pick_onehot;

  assign pick_onehot         = 64'd1 << pick_link;
  assign usage_write_address = clear_valid ? clear_row : pick_row[6:0];
  assign usage_write_data    = clear_valid ? 64'd0 : pick_onehot;
  assign usage_write_mask    = (clear_valid | pick_restart) ? {64{1'b1}} : pick_onehot;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      usage_write_enable[bank] = clear_valid | (pick_valid & (bank_of(pick_row) == bank));
    end
  end

  // REACHABILITY WRITE

  logic                 reach_hit;
  logic                 reach_clear;
  logic [PART_BITS-1:0] reach_part;
  logic [ROW_BITS-1:0]  reach_row;

  assign reach_hit   = reach_wr_valid & (reach_wr_group[LANE_BITS-1:0] == LANE_BITS'(LANE));
  assign reach_part  = reach_wr_group[3:LANE_BITS];
  assign reach_row   = ROW_BITS'({8'(reach_part >> 1), reach_wr_group[9:4], reach_part[0]});
  assign reach_clear = clear_valid & clear_reach;

  assign reach_write_address = reach_clear ? clear_row : reach_row[6:0];
  assign reach_write_data    = reach_clear ? 64'd0 : reach_wr_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      reach_write_enable[bank] = reach_clear | (reach_hit & (bank_of(reach_row) == bank));
    end
  end

endmodule
