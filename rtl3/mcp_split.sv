// Split unit: merges the groups of each header that picked one link into copies.
module mcp_split #(
  parameter  int LANES       = 8,
  parameter  int QUEUE_DEPTH = 6,
  localparam int PARTS       = 16 / LANES,
  localparam int PART_BITS   = (PARTS > 1) ? $clog2(PARTS) : 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  // Header context, cycle 1
  input  logic                  ctx_valid,
  input  logic [127:0]          ctx_bitmap,
  input  logic [15:0]           ctx_handle,

  // Picks, one part a cycle from cycle 5
  input  logic                  part_valid,
  input  logic [PART_BITS-1:0]  part_index,
  input  logic [LANES-1:0]      pick_valid,
  input  logic [LANES-1:0][5:0] pick_link,

  // Copies
  output logic [3:0]            cp_valid,
  output logic [599:0]          cp_data,
  input  logic                  cp_ready,

  // Credits and statistics
  output logic                  credit_return,
  output logic [2:0]            copy_inc
);

  localparam int GROUPS = 16;
  localparam int SLOTS  = 4;

  // Saturating sum of two counts in thermometer code (bit n set for a count above n).
  function automatic logic [3:0] count_add(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[0] & b[1]) | (a[1] & b[0]);
    sum[3] = a[3] | b[3] | (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  // INPUT REGISTER

  logic              last_part;
  logic              assembled;             // every part of a header registered
  logic [GROUPS-1:0] input_valid;
  logic [5:0]        input_link [GROUPS];

  assign last_part = part_valid && part_index == PART_BITS'(PARTS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      assembled <= 1'b0;
    end else begin
      assembled <= last_part;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic                  part_clk;
    logic [LANES-1:0]      valid;
    logic [LANES-1:0][5:0] link;

    mcp_clock_gate u_part_gate (
      .clk       (clk),
      .enable    (part_valid && part_index == PART_BITS'(part)),
      .test_en   (test_en),
      .gated_clk (part_clk)
    );

    always_ff @(posedge part_clk) begin
      valid <= pick_valid;
      link  <= pick_link;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign input_valid[part * LANES + lane] = valid[lane];
      assign input_link[part * LANES + lane]  = link[lane];
    end
  end

  // MATCH STAGE

  logic [GROUPS-1:0] match_same   [GROUPS];  // lower groups with the same link
  logic [GROUPS-1:0] match_first;            // lowest group of each picked link
  logic [3:0]        match_leader [GROUPS];  // lowest group that picked the same link

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      match_same[group] = '0;
      for (int lower = 0; lower < group; lower++) begin
        match_same[group][lower] = input_valid[group] && input_valid[lower]
                                   && input_link[group] == input_link[lower];
      end
      match_first[group] = input_valid[group] && match_same[group] == '0;
    end
  end

  // Groups without a pick lead themselves and never join another copy.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      match_leader[group] = (match_same[group] == '0) ? 4'(group) : 4'(0);
      for (int lower = 0; lower < group; lower++) begin
        if (match_same[group][lower] && (match_same[group] & GROUPS'((1 << lower) - 1)) == '0) begin
          match_leader[group] = match_leader[group] | 4'(lower);
        end
      end
    end
  end

  // QUEUE CONTROL

  logic [QUEUE_DEPTH-1:0] ctx_entry;    // entry for the next context, one-hot
  logic [QUEUE_DEPTH-1:0] match_entry;  // entry for the next match result, one-hot
  logic [QUEUE_DEPTH-1:0] head_entry;   // entry being sent, or last sent, one-hot
  logic [QUEUE_DEPTH-1:0] next_entry;
  logic [QUEUE_DEPTH-1:0] entry_ready;  // match result written, not yet sending
  logic                   active_take;

  assign next_entry = {head_entry[QUEUE_DEPTH-2:0], head_entry[QUEUE_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_entry   <= QUEUE_DEPTH'(1);
      match_entry <= QUEUE_DEPTH'(1);
      head_entry  <= {1'b1, (QUEUE_DEPTH-1)'(0)};
      entry_ready <= '0;
    end else begin
      if (ctx_valid) begin
        ctx_entry <= {ctx_entry[QUEUE_DEPTH-2:0], ctx_entry[QUEUE_DEPTH-1]};
      end
      if (assembled) begin
        match_entry <= {match_entry[QUEUE_DEPTH-2:0], match_entry[QUEUE_DEPTH-1]};
      end
      if (active_take) begin
        head_entry <= next_entry;
      end
      entry_ready <= (entry_ready | (match_entry & {QUEUE_DEPTH{assembled}}))
                   & ~(next_entry & {QUEUE_DEPTH{active_take}});
    end
  end

  // QUEUE ENTRIES

  logic [127:0]      entry_bitmap [QUEUE_DEPTH];
  logic [15:0]       entry_handle [QUEUE_DEPTH];
  logic [5:0]        entry_link   [QUEUE_DEPTH][GROUPS];
  logic [GROUPS-1:0] entry_first  [QUEUE_DEPTH];
  logic [3:0]        entry_leader [QUEUE_DEPTH][GROUPS];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                   ctx_clk;
    logic                   match_clk;
    logic [127:0]           bitmap;
    logic [15:0]            handle;
    logic [GROUPS-1:0][5:0] link;
    logic [GROUPS-1:0]      first;

    mcp_clock_gate u_ctx_gate (
      .clk       (clk),
      .enable    (ctx_valid && ctx_entry[entry]),
      .test_en   (test_en),
      .gated_clk (ctx_clk)
    );

    mcp_clock_gate u_match_gate (
      .clk       (clk),
      .enable    (assembled && match_entry[entry]),
      .test_en   (test_en),
      .gated_clk (match_clk)
    );

    always_ff @(posedge ctx_clk) begin
      bitmap <= ctx_bitmap;
      handle <= ctx_handle;
    end

    always_ff @(posedge match_clk) begin
      first <= match_first;
    end

    assign entry_bitmap[entry] = bitmap;
    assign entry_handle[entry] = handle;
    assign entry_first[entry]  = first;

    for (genvar group = 0; group < GROUPS; group++) begin : g_link
      always_ff @(posedge match_clk) begin
        link[group] <= input_link[group];
      end

      assign entry_link[entry][group] = link[group];
    end

    // The leader of group g lies in 0 to g and is stored with just the bits that range needs.
    assign entry_leader[entry][0] = '0;

    for (genvar group = 1; group < GROUPS; group++) begin : g_leader
      localparam int WIDTH = $clog2(group + 1);

      logic [WIDTH-1:0] leader;

      always_ff @(posedge match_clk) begin
        leader <= match_leader[group][WIDTH-1:0];
      end

      assign entry_leader[entry][group] = 4'(leader);
    end
  end

  // ACTIVE HEADER

  logic              active_valid;
  logic [GROUPS-1:0] active_pending;  // first groups whose copy is not yet sent
  logic              next_waiting;
  logic              have_next;
  logic [GROUPS-1:0] next_first;
  logic              beat_ready;
  logic              beat_go;
  logic              empty_go;
  logic              finish;
  logic              take_if_free;
  logic              take_if_held;
  logic              out_free;
  logic              last_beat;
  logic [GROUPS-1:0] pending_next;
  logic [GROUPS-1:0] pending_if_free;
  logic [GROUPS-1:0] pending_if_held;

  // A result in the match stage belongs to the next header whenever the
  // next entry is not already waiting, because headers are matched in order.
  assign next_waiting = |(entry_ready & next_entry);
  assign have_next    = next_waiting || assembled;

  always_comb begin
    next_first = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      next_first = next_first | (entry_first[entry] & {GROUPS{next_entry[entry]}});
    end
    if (!next_waiting) begin
      next_first = match_first;
    end
  end

  assign beat_ready = active_valid && active_pending != '0 && !rst;

  // A header without copies frees its entry only while the output register is
  // empty. Entries then free in order, and never two in one cycle.
  assign empty_go = active_valid && active_pending == '0 && !cp_valid[0] && !rst;

  assign finish  = (beat_ready && last_beat) || empty_go;
  assign beat_go = beat_ready && out_free;

  // cp_ready arrives late in the cycle and only selects between two prepared
  // outcomes.
  assign take_if_free = have_next && (!active_valid || finish);
  assign take_if_held = have_next && !active_valid;
  assign active_take  = out_free ? take_if_free : take_if_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else if (active_take) begin
      active_valid <= 1'b1;
    end else if (out_free && finish) begin
      active_valid <= 1'b0;
    end
  end

  always_comb begin
    if (take_if_free) begin
      pending_if_free = next_first;
    end else if (beat_ready) begin
      pending_if_free = pending_next;
    end else begin
      pending_if_free = active_pending;
    end
    if (take_if_held) begin
      pending_if_held = next_first;
    end else begin
      pending_if_held = active_pending;
    end
  end

  always_ff @(posedge clk) begin
    active_pending <= out_free ? pending_if_free : pending_if_held;
  end

  // Entry fields of the active header
  logic [127:0]      head_bitmap;
  logic [15:0]       head_handle;
  logic [5:0]        head_link   [GROUPS];
  logic [3:0]        head_leader [GROUPS];
  logic [GROUPS-1:0] head_member [GROUPS];  // bit i set: group joins the copy of group i

  always_comb begin
    head_bitmap = '0;
    head_handle = '0;
    for (int group = 0; group < GROUPS; group++) begin
      head_link[group]   = '0;
      head_leader[group] = '0;
    end
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      head_bitmap = head_bitmap | (entry_bitmap[entry] & {128{head_entry[entry]}});
      head_handle = head_handle | (entry_handle[entry] & {16{head_entry[entry]}});
      for (int group = 0; group < GROUPS; group++) begin
        head_link[group]   = head_link[group] | (entry_link[entry][group] & {6{head_entry[entry]}});
        head_leader[group] = head_leader[group] | (entry_leader[entry][group] & {4{head_entry[entry]}});
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int leader = 0; leader < GROUPS; leader++) begin
        head_member[group][leader] = head_leader[group] == 4'(leader);
      end
    end
  end

  // SELECT STAGE

  logic [3:0]        pending_count [5][GROUPS];  // pending groups at or below, thermometer
  logic [3:0]        pending_below [GROUPS];
  logic [GROUPS-1:0] slot_select   [SLOTS];
  logic [SLOTS-1:0]  slot_valid;
  logic [149:0]      slot_data     [SLOTS];

  // Prefix counts by doubling spans
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      pending_count[0][group] = {3'b000, active_pending[group]};
    end
    for (int level = 1; level < 5; level++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (group >= (1 << (level - 1))) begin
          pending_count[level][group] = count_add(pending_count[level-1][group],
                                                  pending_count[level-1][group - (1 << (level - 1))]);
        end else begin
          pending_count[level][group] = pending_count[level-1][group];
        end
      end
    end
    pending_below[0] = '0;
    for (int group = 1; group < GROUPS; group++) begin
      pending_below[group] = pending_count[4][group-1];
    end
  end

  // Four lowest pending groups, none without a beat to send
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int group = 0; group < GROUPS; group++) begin
        slot_select[slot][group] = beat_ready && active_pending[group]
                                   && pending_below[group] == 4'((1 << slot) - 1);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      pending_next[group] = active_pending[group] && pending_below[group][3];
    end
    last_beat = pending_next == '0;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [5:0]   link;
      logic [127:0] sub_bitmap;
      slot_valid[slot] = slot_select[slot] != '0;
      link = '0;
      for (int group = 0; group < GROUPS; group++) begin
        link = link | (head_link[group] & {6{slot_select[slot][group]}});
      end
      for (int group = 0; group < GROUPS; group++) begin
        if ((head_member[group] & slot_select[slot]) != '0) begin
          sub_bitmap[8*group +: 8] = head_bitmap[8*group +: 8];
        end else begin
          sub_bitmap[8*group +: 8] = 8'h00;
        end
      end
      slot_data[slot] = {link, sub_bitmap, head_handle & {16{slot_valid[slot]}}};
    end
  end

  // OUTPUT REGISTER

  logic out_moves;
  logic out_last;  // beat ends its header
  logic out_load;
  logic out_open;  // out_load can be high
  logic out_clk;

  // Slot 0 alone marks a beat, since slots fill from 0 upward.
  assign out_moves = cp_valid[0] && cp_ready;
  assign out_free  = !cp_valid[0] || cp_ready;

  // Data changes only when a beat is loaded or leaves, and clears in reset.
  assign out_load = beat_go || out_moves || rst;

  // cp_ready arrives too late for a clock gate enable, so the gate opens in
  // every cycle in which a beat can load or leave, and cp_ready selects the
  // new or the held data at the registers.
  assign out_open = beat_ready || cp_valid[0] || rst;

  mcp_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_open),
    .test_en   (test_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      cp_data <= {slot_data[3], slot_data[2], slot_data[1], slot_data[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cp_valid <= '0;
    end else if (out_free) begin
      cp_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_go) begin
      out_last <= last_beat;
    end
  end

  // CREDITS AND COPY COUNT

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= (out_moves && out_last) || empty_go;
    end
  end

  assign copy_inc[2] = out_moves && cp_valid[3];
  assign copy_inc[1] = out_moves && cp_valid[1] && !cp_valid[3];
  assign copy_inc[0] = out_moves && ((cp_valid[0] && !cp_valid[1]) || (cp_valid[2] && !cp_valid[3]));

endmodule
