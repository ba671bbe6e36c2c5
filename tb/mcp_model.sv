package mcp_model_pkg;

  // FORMATS

  typedef struct packed {
    logic [5:0]   segment;
    logic [127:0] bitmap;
    logic [31:0]  hash;
    logic [15:0]  handle;
  } header_t;

  typedef struct packed {
    logic [5:0]   link;
    logic [127:0] bitmap;
    logic [15:0]  handle;
  } copy_t;

  // REGISTER MAP

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_CTRL        = 12'h008;
  localparam logic [11:0] REG_FILL_THRESH = 12'h00C;
  localparam logic [11:0] REG_REACH_LO    = 12'h010;
  localparam logic [11:0] REG_REACH_HI    = 12'h014;
  localparam logic [11:0] REG_REACH_WRITE = 12'h018;
  localparam logic [11:0] REG_CELL_COUNT  = 12'h020;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h024;
  localparam logic [11:0] REG_COPY_COUNT  = 12'h028;
  localparam logic [11:0] REG_FILL_CLASS0 = 12'h030;
  localparam logic [11:0] REG_FILL_CLASS3 = 12'h03C;

  localparam logic [31:0] ID_VALUE     = 32'h4D43_5001;
  localparam logic [23:0] THRESH_RESET = 24'h20_1008;

  localparam int INIT_CYCLES   = 128;
  localparam int FIRST_COPY    = 9;
  localparam int EVENT_HISTORY = 1024;  // cycles of counter events kept for a replay under back-pressure
  localparam real NEVER        = 1.0e30;

  localparam int CORE_DOWN = 0;
  localparam int CORE_INIT = 1;
  localparam int CORE_UP   = 2;

  localparam int CLEAR_IDLE    = 0;
  localparam int CLEAR_WAITING = 1;  // command done, last earlier header not yet through its usage step
  localparam int CLEAR_RUNNING = 2;  // usage rows cleared in the model, hdr_ready not yet back

  // PICK RULE

  function automatic logic [5:0] start_offset(logic [31:0] hash, int group);
    logic [5:0] offset;
    for (int i = 0; i < 6; i++)
      offset[i] = hash[(2 * group + i) % 32];
    return offset;
  endfunction

  function automatic int first_at_or_after(logic [63:0] links, logic [5:0] offset);
    for (int i = 0; i < 64; i++) begin
      int link;
      link = (int'(offset) + i) % 64;
      if (links[link])
        return link;
    end
    return -1;
  endfunction

  function automatic logic [7:0] sat_up(logic [7:0] value);
    return (value == 8'd255) ? value : value + 8'd1;
  endfunction

  function automatic logic [7:0] sat_down(logic [7:0] value);
    return (value == 8'd0) ? value : value - 8'd1;
  endfunction

  function automatic int ones4(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  // One reading of a header's rows and what follows from it.
  class mcp_outcome;
    bit          picked [16];
    logic [5:0]  pick [16];
    logic [63:0] new_usage [16];
    int          drops [2];
    logic [63:0] raise [2];
    copy_t       copies [$];

    function int beats();
      return (copies.size() + 3) / 4;
    endfunction

    function logic [3:0] beat_valid(int beat);
      int left;
      left = copies.size() - 4 * beat;
      if (left >= 4) return 4'b1111;
      if (left == 3) return 4'b0111;
      if (left == 2) return 4'b0011;
      if (left == 1) return 4'b0001;
      return 4'b0000;
    endfunction

    function logic [599:0] beat_data(int beat);
      logic [599:0] data;
      data = '0;
      for (int slot = 0; slot < 4; slot++)
        if (4 * beat + slot < copies.size())
          data[150 * slot +: 150] = copies[4 * beat + slot];
      return data;
    endfunction

    function string describe();
      string text;
      text = "";
      foreach (copies[i])
        text = {text, $sformatf(" link %0d bitmap %032h;", copies[i].link, copies[i].bitmap)};
      return text;
    endfunction
  endclass

  class mcp_cell;
    header_t     hdr;
    longint      seq;
    longint      accept_cycle;
    logic [7:0]  hot_level;        // T3 in force when the header was accepted
    int          variants;
    int          uncertain_group;  // -1 when every row has one reading
    logic [63:0] alt_reach;
    bit          alt_decides_row;  // after an aborted write the reading seen is the row itself
    mcp_outcome  outcome [2];
    bit          alive [2];
    int          beats_moved;
    bit          processed;
    longint      last_move_cycle;
    bit          on_time;          // first beat in c+9 and every later beat in the next cycle

    function int row(int group);
      return 16 * int'(hdr.segment) + group;
    endfunction

    function bit done();
      if (!processed)
        return 0;
      for (int v = 0; v < variants; v++)
        if (alive[v] && outcome[v].beats() != beats_moved)
          return 0;
      return 1;
    endfunction

    function bit may_end();
      if (!processed)
        return 0;
      for (int v = 0; v < variants; v++)
        if (alive[v] && outcome[v].beats() == beats_moved)
          return 1;
      return 0;
    endfunction

    function bit must_send();
      if (!processed)
        return 0;
      for (int v = 0; v < variants; v++)
        if (alive[v] && outcome[v].beats() <= beats_moved)
          return 0;
      return 1;
    endfunction

    function void keep_ended();
      for (int v = 0; v < variants; v++)
        if (outcome[v].beats() != beats_moved)
          alive[v] = 0;
    endfunction
  endclass

  class mcp_reach_write;
    int          group;
    logic [63:0] data;
    real         start_ns;
    real         done_ns;
  endclass

  class mcp_model;

    // SETTINGS

    real period_ns      = 0.690;
    real sync_margin_ns = 20.0;    // the APB side may see core state this late
    int  init_limit     = 180;     // cycles from rst_n rising to hdr_ready, our bound (none specified)
    int  clear_limit    = 400;     // cycles from a usage clear command to hdr_ready, our bound
    int  errors;
    int  max_errors     = 1;
    bit  verbose;

    // CORE STATE

    logic [63:0] reach [1024];
    bit          reach_alt_valid [1024];
    logic [63:0] reach_alt [1024];
    bit          row_locked [1024];
    logic [63:0] usage [1024];
    logic [7:0]  count [64];
    logic [511:0] snap [4];
    logic [63:0] raise_at [8];
    logic [511:0] event_before [EVENT_HISTORY];  // counts before the events at the end of a cycle
    logic [63:0] event_raise [EVENT_HISTORY];
    logic [63:0] event_deq [EVENT_HISTORY];
    logic [7:0]  t1, t2, t3;
    logic [31:0] reach_lo, reach_hi;
    bit          lo_alt_valid, hi_alt_valid, thresh_alt_valid;
    logic [31:0] lo_alt, hi_alt;
    logic [23:0] thresh_alt;
    longint      cell_count, drop_count, copy_count;
    real         last_count_change_ns;

    int          core_state;
    longint      init_start_cycle;
    real         left_up_ns, init_since_ns, up_since_ns;

    int          clear_state;
    longint      clear_after_seq;
    real         clear_start_ns, clear_done_ns, clear_end_ns;
    int          clear_wait;

    // PIPELINE

    mcp_cell     pending [$];
    mcp_cell     half1_cell;
    longint      seq_next;
    longint      now_cycle;
    real         now_ns;
    longint      last_ready_low_cycle;
    mcp_cell     expect_next;       // entry whose next beat must follow in the next cycle
    longint      last_release_cycle;  // last beat of any earlier header, c+9 for one without copies
    bit          last_full_rate;      // previous header left on time in at most two beats
    longint      last_accept_cycle;
    mcp_reach_write reach_writes [$];

    // history for counter reads taken in mid-traffic
    real         hist_ns [$];
    longint      hist_cells [$];
    longint      hist_drops [$];
    longint      hist_copies [$];

    // APB TRANSFER

    bit          txn_open;
    logic [11:0] txn_addr;
    bit          txn_write;
    logic [31:0] txn_wdata;
    real         txn_start_ns;
    bit          txn_core_reset;
    mcp_reach_write txn_reach;

    function new();
      core_state = CORE_DOWN;
      left_up_ns = 0.0;
      up_since_ns = NEVER;
      init_since_ns = NEVER;
      clear_end_ns = -NEVER;
      reset_core_state();
    endfunction

    // REPORTING

    function void error(string text);
      errors++;
      $display("[%0t] MODEL ERROR cycle %0d: %s", $realtime, now_cycle, text);
      if (errors >= max_errors) begin
        $display("BENCH FAIL: %s", text);
        $error("reference model mismatch");
        $finish;
      end
    endfunction

    function void note(string text);
      if (verbose)
        $display("[%0t] model: %s", $realtime, text);
    endfunction

    // CORE RESET

    function void reset_core_state();
      for (int row = 0; row < 1024; row++) begin
        reach[row] = '0;
        reach_alt_valid[row] = 0;
        reach_alt[row] = '0;
        row_locked[row] = 0;
        usage[row] = '0;
      end
      for (int link = 0; link < 64; link++)
        count[link] = '0;
      for (int i = 0; i < 4; i++)
        snap[i] = '0;
      for (int i = 0; i < 8; i++)
        raise_at[i] = '0;
      {t3, t2, t1} = THRESH_RESET;
      reach_lo = '0;
      reach_hi = '0;
      lo_alt_valid = 0;
      hi_alt_valid = 0;
      thresh_alt_valid = 0;
      cell_count = 0;
      drop_count = 0;
      copy_count = 0;
      last_count_change_ns = now_ns;
      clear_state = CLEAR_IDLE;
      pending.delete();
      half1_cell = null;
      expect_next = null;
      reach_writes.delete();
      hist_ns.delete();
      hist_cells.delete();
      hist_drops.delete();
      hist_copies.delete();
      if (txn_open)
        txn_core_reset = 1;
    endfunction

    // Called in every core cycle in which rst_n is low.
    function void core_reset(longint cycle, real start_ns);
      now_cycle = cycle;
      now_ns = start_ns;
      if (core_state == CORE_UP)
        left_up_ns = start_ns;
      if (core_state != CORE_DOWN)
        note("core reset");
      core_state = CORE_DOWN;
      up_since_ns = NEVER;
      init_since_ns = NEVER;
      reset_core_state();
    endfunction

    // QUERIES FOR THE TESTBENCH

    function bit reach_race(int row);
      foreach (reach_writes[i])
        if (reach_writes[i].group == row)
          return 1;
      return 0;
    endfunction

    function bit row_busy(int row);
      return row_locked[row] || reach_alt_valid[row] || reach_race(row);
    endfunction

    function bit idle();
      return pending.size() == 0 && half1_cell == null;
    endfunction

    // Nothing left that must still leave the copy port.
    function bit settled();
      if (half1_cell != null)
        return 0;
      foreach (pending[i])
        if (!pending[i].may_end())
          return 0;
      return 1;
    endfunction

    function bit unresolved();
      foreach (pending[i])
        if (pending[i].variants > 1)
          return 1;
      for (int row = 0; row < 1024; row++)
        if (reach_alt_valid[row] || row_locked[row])
          return 1;
      return lo_alt_valid || hi_alt_valid || thresh_alt_valid;
    endfunction

    function bit core_up();
      return core_state == CORE_UP;
    endfunction

    function bit clearing();
      return clear_state != CLEAR_IDLE;
    endfunction

    function logic [1:0] fill_class(int link);
      if (count[link] >= t3) return 2'd3;
      if (count[link] >= t2) return 2'd2;
      if (count[link] >= t1) return 2'd1;
      return 2'd0;
    endfunction

    function logic [31:0] fill_class_word(int index);
      logic [31:0] word;
      for (int j = 0; j < 16; j++)
        word[2 * j +: 2] = fill_class(16 * index + j);
      return word;
    endfunction

    function logic [63:0] hot_from(logic [511:0] counts, logic [7:0] level);
      logic [63:0] hot;
      for (int link = 0; link < 64; link++)
        hot[link] = counts[8 * link +: 8] >= level;
      return hot;
    endfunction

    function logic [511:0] packed_counts();
      logic [511:0] counts;
      for (int link = 0; link < 64; link++)
        counts[8 * link +: 8] = count[link];
      return counts;
    endfunction

    // Picks of one group for a given reading, without changing any state.
    function int predict_pick(header_t hdr, int group, logic [63:0] row_reach, logic [63:0] live,
                              logic [63:0] hot, logic [63:0] usage_row);
      logic [63:0] candidates, cool, fresh;
      candidates = row_reach & live;
      if (candidates == '0)
        return -1;
      cool = candidates & ~hot;
      if (cool == '0)
        cool = candidates;
      fresh = cool & ~usage_row;
      if (fresh == '0)
        fresh = cool;
      return first_at_or_after(fresh, start_offset(hdr.hash, group));
    endfunction

    // CYCLE STEP

    // Called once per core cycle with rst_n high, with the values that the
    // rising edge at the end of the cycle samples.
    function void step(longint cycle, real start_ns, bit hdr_ready, bit hs, header_t hdr,
                       logic [63:0] live, logic [63:0] deq,
                       bit cp_ready, logic [3:0] cp_valid, logic [599:0] cp_data);
      real end_ns;
      now_cycle = cycle;
      now_ns = start_ns;
      end_ns = start_ns + period_ns;

      if (core_state == CORE_DOWN) begin
        core_state = CORE_INIT;
        init_start_cycle = cycle;
        init_since_ns = start_ns;
      end
      if (core_state == CORE_INIT) begin
        if (hdr_ready) begin
          if (cycle - init_start_cycle < INIT_CYCLES)
            error($sformatf("hdr_ready high %0d cycles after rst_n rose, before the %0d-cycle init",
                            cycle - init_start_cycle, INIT_CYCLES));
          core_state = CORE_UP;
          up_since_ns = start_ns;
          note("core ready");
        end else if (cycle - init_start_cycle > init_limit) begin
          error($sformatf("hdr_ready still low %0d cycles after rst_n rose", cycle - init_start_cycle));
          init_start_cycle = cycle;
        end
      end

      // usage clear in progress
      if (clear_state != CLEAR_IDLE) begin
        if (hdr_ready && start_ns >= clear_done_ns) begin
          if (start_ns < clear_start_ns + INIT_CYCLES * period_ns)
            error("hdr_ready high during a usage clear, less than 128 cycles after the command");
          else if (clear_state == CLEAR_RUNNING) begin
            clear_state = CLEAR_IDLE;
            clear_end_ns = start_ns;
            note("usage clear ended");
          end
        end
        // a full copy queue also holds hdr_ready low, so only free cycles count
        if (pending.size() < 3)
          clear_wait++;
        if (clear_wait > clear_limit) begin
          error("usage clear did not end");
          clear_state = CLEAR_IDLE;
        end
      end

      commit_reach_writes(start_ns);

      if (half1_cell != null) begin
        process_half(half1_cell, 1, live);
        finish_cell(half1_cell);
        half1_cell = null;
      end

      if (hs)
        accept(cycle, end_ns, hdr, live);

      if (clear_state == CLEAR_WAITING && (half1_cell == null || half1_cell.seq > clear_after_seq)) begin
        for (int row = 0; row < 1024; row++)
          usage[row] = '0;
        clear_state = CLEAR_RUNNING;
        note("usage rows cleared");
      end

      check_port(cycle, cp_ready, cp_valid, cp_data);
      if (!cp_ready)
        last_ready_low_cycle = cycle;

      counter_events(cycle, deq);

      hist_ns.push_back(start_ns);
      hist_cells.push_back(cell_count);
      hist_drops.push_back(drop_count);
      hist_copies.push_back(copy_count);
      if (hist_ns.size() > 96) begin
        void'(hist_ns.pop_front());
        void'(hist_cells.pop_front());
        void'(hist_drops.pop_front());
        void'(hist_copies.pop_front());
      end
    endfunction

    function void commit_reach_writes(real start_ns);
      while (reach_writes.size() > 0 && reach_writes[0].done_ns <= start_ns) begin
        mcp_reach_write write;
        write = reach_writes.pop_front();
        reach[write.group] = write.data;
        reach_alt_valid[write.group] = 0;
        note($sformatf("reach row %0d = %016h", write.group, write.data));
      end
    endfunction

    // ACCEPTANCE AND PICKING

    function void accept(longint cycle, real end_ns, header_t hdr, logic [63:0] live);
      mcp_cell entry;
      if (core_state != CORE_UP)
        error("header accepted while the core is in reset or initializing");
      if (clear_state == CLEAR_RUNNING || (clear_state == CLEAR_WAITING && end_ns > clear_done_ns))
        error("header accepted during a usage clear");

      entry = new();
      entry.hdr = hdr;
      entry.seq = seq_next++;
      entry.accept_cycle = cycle;
      entry.hot_level = t3;
      entry.variants = 1;
      entry.uncertain_group = -1;
      entry.last_move_cycle = cycle;
      entry.alive[0] = 1;
      entry.alive[1] = 0;
      entry.outcome[0] = new();
      entry.outcome[1] = new();

      // rows with two possible readings
      for (int group = 0; group < 16; group++) begin
        int row;
        if (hdr.bitmap[8 * group +: 8] == 8'h00)
          continue;
        row = entry.row(group);
        if (row_locked[row])
          error($sformatf("testbench sent a header on row %0d before the row was resolved", row));
        foreach (reach_writes[i])
          if (reach_writes[i].group == row && end_ns > reach_writes[i].start_ns)
            set_uncertain(entry, group, reach_writes[i].data, 0);
        if (reach_alt_valid[row])
          set_uncertain(entry, group, reach_alt[row], 1);
      end
      if (entry.variants > 1) begin
        entry.alive[1] = 1;
        row_locked[entry.row(entry.uncertain_group)] = 1;
        note($sformatf("header %04h reads row %0d either way", hdr.handle, entry.row(entry.uncertain_group)));
      end

      check_threshold_race();
      cell_count++;
      pending.push_back(entry);
      process_half(entry, 0, live);
      half1_cell = entry;
    endfunction

    // The order of a header and a FILL_THRESH write in flight is free; the model
    // follows only headers whose hot links are the same under either value.
    function void check_threshold_race();
      logic [511:0] counts;
      logic [63:0] hot;
      counts = snap[(now_cycle - 2) % 4];
      hot = hot_from(counts, t3);
      if (txn_open && txn_write && txn_addr == REG_FILL_THRESH && hot != hot_from(counts, txn_wdata[23:16]))
        error("testbench sent a header during a FILL_THRESH write with a counter between the two T3 values");
      if (thresh_alt_valid && hot != hot_from(counts, thresh_alt[23:16]))
        error("testbench sent a header while T3 was unresolved with a counter between the two values");
    endfunction

    function void set_uncertain(mcp_cell entry, int group, logic [63:0] alt, bit decides_row);
      if (entry.uncertain_group >= 0 && entry.uncertain_group != group) begin
        error("testbench sent a header with two uncertain rows");
        return;
      end
      entry.uncertain_group = group;
      entry.alt_reach = alt;
      entry.alt_decides_row = decides_row;
      entry.variants = 2;
    endfunction

    // Both half-cells see the hot mask after the counter events up to the end of
    // cycle now-2, and the link_live value of the current cycle.
    function void process_half(mcp_cell entry, int half, logic [63:0] live);
      logic [63:0] hot;
      hot = hot_from(snap[(now_cycle - 2) % 4], entry.hot_level);
      for (int v = 0; v < entry.variants; v++) begin
        mcp_outcome result;
        result = entry.outcome[v];
        result.raise[half] = '0;
        result.drops[half] = 0;
        for (int group = 8 * half; group < 8 * half + 8; group++) begin
          int row, link;
          logic [63:0] candidates, cool, fresh, usage_row, row_reach;
          bit restart;
          result.picked[group] = 0;
          if (entry.hdr.bitmap[8 * group +: 8] == 8'h00)
            continue;
          row = entry.row(group);
          row_reach = (v == 1 && group == entry.uncertain_group) ? entry.alt_reach : reach[row];
          usage_row = usage[row];
          result.new_usage[group] = usage_row;
          candidates = row_reach & live;
          if (candidates == '0) begin
            result.drops[half]++;
            continue;
          end
          cool = candidates & ~hot;
          if (cool == '0)
            cool = candidates;
          fresh = cool & ~usage_row;
          restart = fresh == '0;
          if (restart)
            fresh = cool;
          link = first_at_or_after(fresh, start_offset(entry.hdr.hash, group));
          result.picked[group] = 1;
          result.pick[group] = link[5:0];
          result.raise[half][link] = 1'b1;
          result.new_usage[group] = restart ? (64'd1 << link) : (usage_row | (64'd1 << link));
        end
        if (half == 1)
          result.raise[1] &= ~result.raise[0];
      end

      for (int group = 8 * half; group < 8 * half + 8; group++)
        if (entry.hdr.bitmap[8 * group +: 8] != 8'h00)
          usage[entry.row(group)] = entry.outcome[0].new_usage[group];

      drop_count += entry.outcome[0].drops[half];
      raise_at[(entry.accept_cycle + 4 + half) % 8] |= entry.outcome[0].raise[half];
    endfunction

    function void finish_cell(mcp_cell entry);
      for (int v = 0; v < entry.variants; v++) begin
        mcp_outcome result;
        result = entry.outcome[v];
        result.copies.delete();
        for (int group = 0; group < 16; group++) begin
          bit found;
          if (!result.picked[group])
            continue;
          found = 0;
          foreach (result.copies[i])
            if (result.copies[i].link == result.pick[group]) begin
              result.copies[i].bitmap[8 * group +: 8] = entry.hdr.bitmap[8 * group +: 8];
              found = 1;
            end
          if (!found) begin
            copy_t copy;
            copy.link = result.pick[group];
            copy.bitmap = '0;
            copy.bitmap[8 * group +: 8] = entry.hdr.bitmap[8 * group +: 8];
            copy.handle = entry.hdr.handle;
            result.copies.push_back(copy);
          end
        end
      end
      entry.processed = 1;
    endfunction

    // COUNTERS

    function void counter_events(longint cycle, logic [63:0] deq);
      logic [63:0] up;
      up = raise_at[cycle % 8];
      raise_at[cycle % 8] = '0;
      event_before[cycle % EVENT_HISTORY] = packed_counts();
      event_raise[cycle % EVENT_HISTORY] = up;
      event_deq[cycle % EVENT_HISTORY] = deq;
      for (int link = 0; link < 64; link++) begin
        logic [7:0] value;
        value = count[link];
        if (up[link] && !deq[link])
          value = sat_up(value);
        else if (deq[link] && !up[link])
          value = sat_down(value);
        if (value != count[link]) begin
          count[link] = value;
          last_count_change_ns = now_ns;
        end
      end
      snap[cycle % 4] = packed_counts();
    endfunction

    // COPY PORT

    function void check_port(longint cycle, bit cp_ready, logic [3:0] cp_valid, logic [599:0] cp_data);
      bit shown;
      mcp_cell entry;
      shown = cp_valid != 4'b0000;
      retire();

      if (expect_next != null) begin
        if (!shown || cp_data[15:0] != expect_next.hdr.handle)
          error($sformatf("header %04h: next beat not in the cycle after the previous one moved",
                          expect_next.hdr.handle));
        expect_next = null;
      end

      // First beat in cycle c+9 without back-pressure, when every earlier header
      // had left the copy queue as this one reached it, or when it follows a header
      // of at most two beats that itself left on time (the full-rate case).
      if (pending.size() > 0) begin
        entry = pending[0];
        if (entry.beats_moved == 0 && cycle == entry.accept_cycle + FIRST_COPY && entry.must_send()
            && last_ready_low_cycle < entry.accept_cycle - 16
            && (last_release_cycle <= entry.accept_cycle + 6
                || (last_full_rate && last_accept_cycle <= entry.accept_cycle - 2))
            && (!shown || cp_data[15:0] != entry.hdr.handle))
          error($sformatf("header %04h accepted in cycle %0d: first copy not in cycle c+%0d",
                          entry.hdr.handle, entry.accept_cycle, FIRST_COPY));
      end

      if (shown) begin
        logic [15:0] handle;
        handle = cp_data[15:0];
        while (pending.size() > 0 && pending[0].hdr.handle != handle) begin
          entry = pending[0];
          if (!entry.may_end()) begin
            error($sformatf("beat of header %04h while header %04h still owes copies (%0d beats sent)",
                            handle, entry.hdr.handle, entry.beats_moved));
            return;
          end
          entry.keep_ended();
          finalize(pending.pop_front());
        end
        if (pending.size() == 0) begin
          error($sformatf("beat of header %04h that the model does not expect", handle));
          return;
        end
        entry = pending[0];
        if (!entry.processed || cycle < entry.accept_cycle + FIRST_COPY) begin
          error($sformatf("header %04h accepted in cycle %0d: copy in cycle %0d, before c+%0d",
                          handle, entry.accept_cycle, cycle, FIRST_COPY));
          return;
        end
        match_beat(entry, cp_valid, cp_data);
        if (entry.beats_moved == 0)
          entry.on_time = cycle == entry.accept_cycle + FIRST_COPY;
        else if (cycle != entry.last_move_cycle + 1)
          entry.on_time = 0;
        if (cp_ready) begin
          entry.beats_moved++;
          entry.last_move_cycle = cycle;
          copy_count += ones4(cp_valid);
          if (entry.must_send() && last_ready_low_cycle < entry.accept_cycle)
            expect_next = entry;
        end
        retire();
      end else if (pending.size() > 0) begin
        // a header that may have no copies at all ends when nothing comes for it
        entry = pending[0];
        if (entry.may_end() && !entry.done()) begin
          longint since;
          since = entry.accept_cycle + FIRST_COPY;
          if (entry.last_move_cycle + 1 > since)
            since = entry.last_move_cycle + 1;
          if (cycle >= since + 12 && last_ready_low_cycle < since) begin
            entry.keep_ended();
            retire();
          end
        end
      end
    endfunction

    function void match_beat(mcp_cell entry, logic [3:0] cp_valid, logic [599:0] cp_data);
      bit any_alive;
      bit was_alive [2];
      any_alive = 0;
      for (int v = 0; v < entry.variants; v++) begin
        mcp_outcome result;
        result = entry.outcome[v];
        was_alive[v] = entry.alive[v];
        if (!entry.alive[v])
          continue;
        if (entry.beats_moved >= result.beats() || result.beat_valid(entry.beats_moved) != cp_valid
            || result.beat_data(entry.beats_moved) != cp_data)
          entry.alive[v] = 0;
        else
          any_alive = 1;
      end
      if (!any_alive) begin
        string text;
        text = $sformatf("header %04h (segment %0d, accepted cycle %0d) beat %0d: cp_valid %b",
                         entry.hdr.handle, entry.hdr.segment, entry.accept_cycle, entry.beats_moved, cp_valid);
        for (int slot = 0; slot < 4; slot++)
          if (cp_valid[slot])
            text = {text, $sformatf(" [link %0d bitmap %032h handle %04h]", cp_data[150 * slot + 144 +: 6],
                                    cp_data[150 * slot + 16 +: 128], cp_data[150 * slot +: 16])};
        text = {text, "; expected:", entry.outcome[0].describe()};
        if (entry.variants > 1)
          text = {text, " or:", entry.outcome[1].describe()};
        error(text);
        for (int v = 0; v < entry.variants; v++)
          entry.alive[v] = was_alive[v];
      end
    endfunction

    function void retire();
      while (pending.size() > 0 && pending[0].done())
        finalize(pending.pop_front());
    endfunction

    function void finalize(mcp_cell entry);
      int chosen, row;
      if (expect_next == entry)
        expect_next = null;
      if (entry.beats_moved > 0) begin
        if (entry.last_move_cycle > last_release_cycle)
          last_release_cycle = entry.last_move_cycle;
      end else if (entry.accept_cycle + FIRST_COPY > last_release_cycle)
        last_release_cycle = entry.accept_cycle + FIRST_COPY;
      else
        // a header without copies leaves the queue after the one ahead of it
        last_release_cycle++;
      last_full_rate = entry.beats_moved > 0 && entry.beats_moved <= 2 && entry.on_time;
      last_accept_cycle = entry.accept_cycle;
      if (entry.variants == 1)
        return;
      row = entry.row(entry.uncertain_group);
      row_locked[row] = 0;
      if (entry.alive[0] && entry.alive[1]) begin
        note($sformatf("header %04h: both readings of row %0d look the same", entry.hdr.handle, row));
        return;
      end
      chosen = entry.alive[1] ? 1 : 0;
      note($sformatf("header %04h read row %0d %s", entry.hdr.handle, row, chosen ? "the other way" : "as modelled"));
      if (chosen == 1) begin
        replay_counts(entry);
        drop_count += entry.outcome[1].drops[0] + entry.outcome[1].drops[1]
                      - entry.outcome[0].drops[0] - entry.outcome[0].drops[1];
        usage[row] = entry.outcome[1].new_usage[entry.uncertain_group];
      end
      if (entry.alt_decides_row) begin
        if (chosen == 1)
          reach[row] = entry.alt_reach;
        reach_alt_valid[row] = 0;
      end
    endfunction

    // The counters followed the first reading of a header; replay the recorded
    // events from its first raise with the raises of the reading seen.
    function void replay_counts(mcp_cell entry);
      logic [511:0] counts;
      longint first;
      first = entry.accept_cycle + 4;
      if (now_cycle - first >= EVENT_HISTORY - 4) begin
        error("header with two readings resolved too late to replay the counters");
        return;
      end
      counts = event_before[first % EVENT_HISTORY];
      for (longint cycle = first; cycle < now_cycle; cycle++) begin
        logic [63:0] up;
        up = event_raise[cycle % EVENT_HISTORY];
        if (cycle == first)
          up = entry.outcome[1].raise[0];
        if (cycle == first + 1)
          up = entry.outcome[1].raise[1];
        if (cycle > first && hot_from(counts, t3) != hot_from(event_before[cycle % EVENT_HISTORY], t3))
          error("testbench let traffic see a hot link that depended on a header with two readings");
        for (int link = 0; link < 64; link++) begin
          logic [7:0] value;
          value = counts[8 * link +: 8];
          if (up[link] && !event_deq[cycle % EVENT_HISTORY][link])
            value = sat_up(value);
          else if (event_deq[cycle % EVENT_HISTORY][link] && !up[link])
            value = sat_down(value);
          counts[8 * link +: 8] = value;
        end
      end
      for (int link = 0; link < 64; link++)
        count[link] = counts[8 * link +: 8];
      for (int i = 0; i < 4; i++)
        snap[i] = counts;
      last_count_change_ns = now_ns;
    endfunction

    // Called by the testbench after traffic stopped and every beat had time to leave.
    function void drain_check();
      while (pending.size() > 0) begin
        mcp_cell entry;
        entry = pending[0];
        if (!entry.may_end()) begin
          error($sformatf("header %04h accepted in cycle %0d never sent its copies (%0d beats sent, %0d expected)",
                          entry.hdr.handle, entry.accept_cycle, entry.beats_moved, entry.outcome[0].beats()));
          void'(pending.pop_front());
          continue;
        end
        entry.keep_ended();
        finalize(pending.pop_front());
      end
    endfunction

    // REGISTER ACCESS

    // 0: not mapped, 1: APB side, 2: core side
    function int reg_kind(logic [11:0] addr);
      logic [11:0] word;
      word = {addr[11:2], 2'b00};
      if (word == REG_ID || word == REG_STATUS)
        return 1;
      if (word inside {REG_CTRL, REG_FILL_THRESH, REG_REACH_LO, REG_REACH_HI, REG_REACH_WRITE,
                       REG_CELL_COUNT, REG_DROP_COUNT, REG_COPY_COUNT})
        return 2;
      if (word >= REG_FILL_CLASS0 && word <= REG_FILL_CLASS3)
        return 2;
      return 0;
    endfunction

    function void apb_start(logic [11:0] addr, bit write, logic [31:0] wdata, real start_ns);
      txn_open = 1;
      txn_addr = {addr[11:2], 2'b00};
      txn_write = write;
      txn_wdata = wdata;
      txn_start_ns = start_ns;
      txn_core_reset = 0;
      txn_reach = null;
      if (write && txn_addr == REG_REACH_WRITE) begin
        if (lo_alt_valid || hi_alt_valid)
          error("testbench wrote REACH_WRITE before REACH_LO and REACH_HI were resolved");
        txn_reach = new();
        txn_reach.group = int'(wdata[9:0]);
        txn_reach.data = {reach_hi, reach_lo};
        txn_reach.start_ns = start_ns;
        txn_reach.done_ns = NEVER;
        reach_writes.push_back(txn_reach);
      end
    endfunction

    function void drop_txn_reach();
      foreach (reach_writes[i])
        if (reach_writes[i] == txn_reach) begin
          reach_writes.delete(i);
          break;
        end
      txn_reach = null;
    endfunction

    function longint history_at(longint values [$], real at_ns, longint current);
      longint value;
      if (hist_ns.size() == 0)
        return current;
      value = values[0];
      foreach (hist_ns[i])
        if (hist_ns[i] <= at_ns)
          value = values[i];
      return value;
    endfunction

    function void check_count(string name, logic [31:0] rdata, longint low, longint high);
      logic [31:0] above, span;
      above = rdata - low[31:0];
      span = high[31:0] - low[31:0];
      if (above > span)
        error($sformatf("%s read %0d, expected %0d to %0d", name, rdata, low[31:0], high[31:0]));
    endfunction

    function void apb_finish(real done_ns, logic [31:0] rdata, bit slverr);
      int kind;
      bit must_fail, must_pass, quiet;
      real early_ns;
      if (!txn_open) begin
        error("testbench finished an APB transfer that was not started");
        return;
      end
      txn_open = 0;
      early_ns = txn_start_ns - sync_margin_ns;
      kind = reg_kind(txn_addr);

      if (kind == 0) begin
        if (!slverr)
          error($sformatf("access to unmapped address %03h completed without apb_pslverr", txn_addr));
        return;
      end

      if (kind == 1) begin
        if (slverr)
          error($sformatf("access to %03h completed with apb_pslverr", txn_addr));
        else if (!txn_write)
          check_apb_side(rdata, early_ns, done_ns);
        return;
      end

      must_fail = core_state != CORE_UP && left_up_ns <= early_ns;
      must_pass = core_state == CORE_UP && up_since_ns <= early_ns && !txn_core_reset;
      if (must_fail && !slverr)
        error($sformatf("access to %03h while the core was in reset or init completed without apb_pslverr", txn_addr));
      if (must_pass && slverr)
        error($sformatf("access to %03h completed with apb_pslverr while the core was ready", txn_addr));

      if (slverr || txn_core_reset) begin
        if (txn_reach != null)
          drop_txn_reach();
        return;
      end

      if (txn_write) begin
        case (txn_addr)
          REG_CTRL:
            if (txn_wdata[0]) begin
              if (clear_state == CLEAR_IDLE) begin
                clear_state = CLEAR_WAITING;
                clear_after_seq = seq_next - 1;
                clear_start_ns = txn_start_ns;
                clear_done_ns = done_ns;
                clear_wait = 0;
                note("usage clear command done");
              end else
                note("usage clear command ignored: a clear is running");
            end
          REG_FILL_THRESH: begin
            {t3, t2, t1} = txn_wdata[23:0];
            thresh_alt_valid = 0;
            last_count_change_ns = done_ns;
          end
          REG_REACH_LO: begin
            reach_lo = txn_wdata;
            lo_alt_valid = 0;
          end
          REG_REACH_HI: begin
            reach_hi = txn_wdata;
            hi_alt_valid = 0;
          end
          REG_REACH_WRITE:
            txn_reach.done_ns = done_ns;
          default: ;
        endcase
        return;
      end

      quiet = last_count_change_ns <= txn_start_ns - 8 * period_ns;
      case (txn_addr)
        // Reads of write-only words are not specified; like unused bits they are taken to read 0.
        REG_CTRL, REG_REACH_WRITE:
          if (rdata != 32'h0)
            error($sformatf("read of write-only %03h returned %08h", txn_addr, rdata));
        REG_FILL_THRESH:
          if (rdata != {8'h00, t3, t2, t1}) begin
            if (thresh_alt_valid && rdata == {8'h00, thresh_alt})
              {t3, t2, t1} = thresh_alt;
            else
              error($sformatf("FILL_THRESH read %08h, expected %08h", rdata, {8'h00, t3, t2, t1}));
          end else
            thresh_alt_valid = 0;
        REG_REACH_LO:
          if (rdata != reach_lo) begin
            if (lo_alt_valid && rdata == lo_alt)
              reach_lo = lo_alt;
            else
              error($sformatf("REACH_LO read %08h, expected %08h", rdata, reach_lo));
            lo_alt_valid = 0;
          end else
            lo_alt_valid = 0;
        REG_REACH_HI:
          if (rdata != reach_hi) begin
            if (hi_alt_valid && rdata == hi_alt)
              reach_hi = hi_alt;
            else
              error($sformatf("REACH_HI read %08h, expected %08h", rdata, reach_hi));
            hi_alt_valid = 0;
          end else
            hi_alt_valid = 0;
        REG_CELL_COUNT:
          check_count("CELL_COUNT", rdata, history_at(hist_cells, txn_start_ns - 4 * period_ns, cell_count), cell_count);
        REG_DROP_COUNT:
          check_count("DROP_COUNT", rdata, history_at(hist_drops, txn_start_ns - 16 * period_ns, drop_count), drop_count);
        REG_COPY_COUNT:
          check_count("COPY_COUNT", rdata, history_at(hist_copies, txn_start_ns - 4 * period_ns, copy_count), copy_count);
        default:
          if (quiet && rdata != fill_class_word((txn_addr - REG_FILL_CLASS0) / 4))
            error($sformatf("FILL_CLASS%0d read %08h, expected %08h", (txn_addr - REG_FILL_CLASS0) / 4,
                            rdata, fill_class_word((txn_addr - REG_FILL_CLASS0) / 4)));
      endcase
    endfunction

    function void check_apb_side(logic [31:0] rdata, real early_ns, real done_ns);
      if (txn_addr == REG_ID) begin
        if (rdata != ID_VALUE)
          error($sformatf("ID read %08h", rdata));
        return;
      end
      if (rdata[31:3] != '0)
        error($sformatf("STATUS read %08h: unused bits set", rdata));
      // Init busy is not specified while rst_n is low, so only core ready is checked then.
      if (core_state != CORE_UP && left_up_ns <= early_ns && rdata[0])
        error($sformatf("STATUS read %08h while the core was in reset or init", rdata));
      if (core_state == CORE_INIT && init_since_ns <= early_ns && !rdata[1])
        error($sformatf("STATUS read %08h during init", rdata));
      if (core_state == CORE_UP && up_since_ns <= early_ns && clear_state == CLEAR_IDLE
          && clear_end_ns <= early_ns && rdata[2:0] != 3'b001)
        error($sformatf("STATUS read %08h while the core was ready", rdata));
      // The clear lasts at least 128 cycles from the command; its end is not seen
      // at the port while back-pressure also holds hdr_ready low.
      if (clear_state != CLEAR_IDLE && clear_done_ns <= early_ns
          && done_ns <= clear_start_ns + INIT_CYCLES * period_ns && rdata[2:0] != 3'b100)
        error($sformatf("STATUS read %08h during a usage clear", rdata));
    endfunction

    // apb_rst_n fell during a transfer: a request that reached the core is done
    // once, one that did not is dropped.
    function void apb_reset();
      if (!txn_open)
        return;
      txn_open = 0;
      if (!txn_write || reg_kind(txn_addr) != 2 || txn_core_reset || core_state == CORE_DOWN) begin
        if (txn_reach != null)
          drop_txn_reach();
        return;
      end
      case (txn_addr)
        REG_REACH_LO:
          if (txn_wdata != reach_lo) begin
            lo_alt = txn_wdata;
            lo_alt_valid = 1;
          end
        REG_REACH_HI:
          if (txn_wdata != reach_hi) begin
            hi_alt = txn_wdata;
            hi_alt_valid = 1;
          end
        REG_FILL_THRESH:
          if (txn_wdata[23:0] != {t3, t2, t1}) begin
            thresh_alt = txn_wdata[23:0];
            thresh_alt_valid = 1;
          end
        REG_REACH_WRITE: begin
          int row;
          row = txn_reach.group;
          if (txn_reach.data != reach[row]) begin
            reach_alt[row] = txn_reach.data;
            reach_alt_valid[row] = 1;
          end
          drop_txn_reach();
        end
        REG_CTRL:
          if (txn_wdata[0])
            error("testbench reset the APB side during a usage clear command, which the model does not follow");
        default: ;
      endcase
    endfunction

  endclass

endpackage
