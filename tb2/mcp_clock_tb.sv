package mcp_clock_probes;

  localparam int GROUPS = 4;
  localparam int RAMS   = 16;

  logic [GROUPS-1:0] tap;
  logic [GROUPS-1:0] group_clk;
  logic [GROUPS-1:0] group_scan_en;
  logic              apb_side_clk;
  logic [RAMS-1:0]   ram_rclk;
  logic [RAMS-1:0]   ram_wclk;
  logic [RAMS-1:0]   ram_ren;
  logic [RAMS-1:0]   ram_wen;
  int                ram_changes [RAMS];
  int                ram_read_rises [RAMS];
  int                ram_write_rises [RAMS];
  logic              scan_mode;
  logic              access_take;

  int muxes_found = 0;
  int take_gates_found = 0;
  int enables_found = 0;
  int rams_found = 0;

  int errors = 0;
  int max_errors = 1;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] BENCH ERROR inside: %s", $realtime, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %s", text);
      $error("%s", text);
      $finish;
    end
  endfunction

  // The number after key in an instance path, or -1 where key is absent.
  function automatic int index_after(string path, string key);
    int value;
    int last;
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        value = 0;
        last = start + key.len();
        while (last < path.len() && path.getc(last) >= "0" && path.getc(last) <= "9") begin
          value = 10 * value + (path.getc(last) - "0");
          last++;
        end
        return value;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string key);
    for (int start = 0; start + key.len() <= path.len(); start++)
      if (path.substr(start, start + key.len() - 1) == key)
        return 1;
    return 0;
  endfunction

endpackage

// CELL PROBES

// Group clock muxes: the output is the group clock and the shift input is the
// group's tap.
module mcp_clock_mux_probe (
  input logic Y,
  input logic B1
);

  int  group = -1;
  bit  apb_side = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    if (mcp_clock_probes::contains(path, "u_apb_clock_mux."))
      apb_side = 1;
    else if (mcp_clock_probes::contains(path, ".u_clock_mux."))
      group = mcp_clock_probes::index_after(path, "g_group[");
    if (apb_side || group >= 0)
      mcp_clock_probes::muxes_found++;
    forever begin
      if (apb_side)
        mcp_clock_probes::apb_side_clk = Y;
      if (group >= 0) begin
        mcp_clock_probes::group_clk[group] = Y;
        mcp_clock_probes::tap[group] = B1;
      end
      @(Y or B1);
    end
  end

endmodule

module mcp_scan_enable_probe (
  input logic Y
);

  int group = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    if (mcp_clock_probes::contains(path, ".u_scan_enable."))
      group = mcp_clock_probes::index_after(path, "g_group[");
    if (group >= 0)
      mcp_clock_probes::enables_found++;
    forever begin
      if (group >= 0)
        mcp_clock_probes::group_scan_en[group] = Y;
      @(Y);
    end
  end

endmodule

// The enable of the core side's access gate is the take of an APB request.
module mcp_take_probe (
  input logic ENA
);

  bit access_gate;

  initial begin
    string path;
    path = $sformatf("%m");
    access_gate = mcp_clock_probes::contains(path, "u_cfg.u_access_gate.");
    if (access_gate)
      mcp_clock_probes::take_gates_found++;
    forever begin
      if (access_gate)
        mcp_clock_probes::access_take = ENA;
      @(ENA);
    end
  end

endmodule

// SRAM 2l is the reachability SRAM of lane l, 2l+1 its usage SRAM. Contents and
// read data must stay as they were over a stay in test mode.
module mcp_ram_probe (
  input logic        rclk,
  input logic        wclk,
  input logic        ren_in,
  input logic        wen_in,
  input logic [63:0] rdata_out,
  input logic [63:0] memory [128]
);

  int          ram = -1;
  logic [63:0] saved [128];

  initial begin
    string path;
    int    lane;
    path = $sformatf("%m");
    lane = mcp_clock_probes::index_after(path, "g_lane[");
    if (lane >= 0 && mcp_clock_probes::contains(path, ".u_reach.u_ram."))
      ram = 2 * lane;
    if (lane >= 0 && mcp_clock_probes::contains(path, ".u_usage.u_ram."))
      ram = 2 * lane + 1;
    if (ram >= 0)
      mcp_clock_probes::rams_found++;
    forever begin
      if (ram >= 0) begin
        mcp_clock_probes::ram_rclk[ram] = rclk;
        mcp_clock_probes::ram_wclk[ram] = wclk;
        mcp_clock_probes::ram_ren[ram] = ren_in;
        mcp_clock_probes::ram_wen[ram] = wen_in;
      end
      @(rclk or wclk or ren_in or wen_in);
    end
  end

  initial begin
    forever begin
      @(posedge rclk);
      if (ram >= 0)
        mcp_clock_probes::ram_read_rises[ram]++;
    end
  end

  initial begin
    forever begin
      @(posedge wclk);
      if (ram >= 0)
        mcp_clock_probes::ram_write_rises[ram]++;
    end
  end

  initial begin
    forever begin
      @(rdata_out);
      if (ram >= 0 && mcp_clock_probes::scan_mode)
        mcp_clock_probes::ram_changes[ram]++;
    end
  end

  initial begin
    forever begin
      @(posedge mcp_clock_probes::scan_mode);
      saved = memory;
    end
  end

  initial begin
    forever begin
      @(negedge mcp_clock_probes::scan_mode);
      for (int row = 0; row < 128; row++)
        if (ram >= 0 && memory[row] != saved[row])
          mcp_clock_probes::fail($sformatf("SRAM %0d, row %0d changed in test mode", ram, row));
    end
  end

endmodule

module mcp_clock_tb;

  mcp_tb bench ();

  localparam int GROUPS = 4;
  localparam int RAMS   = 16;

  // SETTINGS

  string test;
  real   scan_period_ns;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("max_errors=%d", mcp_clock_probes::max_errors))
      mcp_clock_probes::max_errors = 1;
    scan_period_ns = bench.scan_period_ns;
  end

  function automatic void fail(string text);
    mcp_clock_probes::fail(text);
  endfunction

  // PROBES
  // The design is read at the pins of its kit cells and SRAM macros, through
  // probes bound to those cell types, and not by hierarchical names. The
  // sign-off mutant check simulates the design flattened, where only the
  // cell and macro instances keep their paths.
  bind AO222x2_ASAP7_75t_L mcp_clock_mux_probe u_probe (
    .Y  (Y),
    .B1 (B1)
  );

  bind AND2x2_ASAP7_75t_L mcp_scan_enable_probe u_probe (
    .Y (Y)
  );

  bind ICGx2_ASAP7_75t_L mcp_take_probe u_take_probe (
    .ENA (ENA)
  );

  bind fakeregfile_128x64 mcp_ram_probe u_probe (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren_in),
    .wen_in    (wen_in),
    .rdata_out (rdata_out),
    .memory    (memory)
  );

  wire              scan_clk      = bench.scan_clk;
  wire              scan_mode     = bench.scan_mode;
  wire              scan_en       = bench.scan_en;
  wire [GROUPS-1:0] tap           = mcp_clock_probes::tap;
  wire [GROUPS-1:0] group_clk     = mcp_clock_probes::group_clk;
  wire [GROUPS-1:0] group_scan_en = mcp_clock_probes::group_scan_en;
  wire              apb_side_clk  = mcp_clock_probes::apb_side_clk;
  wire [RAMS-1:0]   ram_rclk      = mcp_clock_probes::ram_rclk;
  wire [RAMS-1:0]   ram_wclk      = mcp_clock_probes::ram_wclk;
  wire [RAMS-1:0]   ram_ren       = mcp_clock_probes::ram_ren;
  wire [RAMS-1:0]   ram_wen       = mcp_clock_probes::ram_wen;

  initial begin
    forever begin
      mcp_clock_probes::scan_mode = scan_mode;
      @(scan_mode);
    end
  end

  // Every probe must have found its cell, or its checks would see nothing.
  initial begin
    #1.0;
    if (mcp_clock_probes::muxes_found != GROUPS + 1 || mcp_clock_probes::enables_found != GROUPS
        || mcp_clock_probes::rams_found != RAMS)
      fail($sformatf("probes found %0d clock muxes, %0d scan enables and %0d SRAMs",
                     mcp_clock_probes::muxes_found, mcp_clock_probes::enables_found,
                     mcp_clock_probes::rams_found));
  end

  // SRAM CLOCKS

  // Headers and APB writes taken in test mode make the lanes request SRAM
  // reads and writes, which the stopped clocks must hold off.
  longint headers_taken = 0;
  longint apb_writes = 0;

  always @(posedge scan_clk) begin
    if (scan_mode && bench.hdr_valid && bench.hdr_ready)
      headers_taken++;
    if (scan_mode && bench.apb_psel && bench.apb_penable && bench.apb_pwrite && bench.apb_pready)
      apb_writes++;
  end

  initial begin
    forever begin
      @(ram_rclk or ram_wclk);
      if (scan_mode)
        fail($sformatf("SRAM clock edge in test mode, rclk %b wclk %b", ram_rclk, ram_wclk));
    end
  end

  always @(posedge bench.clk or posedge bench.apb_clk) begin
    if (scan_mode)
      fail("functional clock running in test mode");
  end

  // SRAM PORT CLOCKS

  // In functional mode each clock pin of a macro must rise at a core edge
  // exactly when its own enable pin is high ahead of that edge. The enables
  // are read 0.1 period before the rising edge, once the cycle's inputs and
  // any reset have settled, and the rises are counted up to the same point of
  // the next cycle. Leaving test mode arms the check before the clock
  // restarts, so the first edge after it is checked too.
  bit [RAMS-1:0] read_expected;
  bit [RAMS-1:0] write_expected;
  bit            port_armed = 0;
  longint        port_cycles = 0;
  longint        read_rises = 0;
  longint        write_rises = 0;

  function automatic void arm_ports();
    read_expected = ram_ren;
    write_expected = ram_wen;
    for (int ram = 0; ram < RAMS; ram++) begin
      mcp_clock_probes::ram_read_rises[ram] = 0;
      mcp_clock_probes::ram_write_rises[ram] = 0;
    end
    port_armed = 1;
  endfunction

  function automatic void check_ports();
    int reads;
    int writes;
    for (int ram = 0; ram < RAMS; ram++) begin
      reads = mcp_clock_probes::ram_read_rises[ram];
      writes = mcp_clock_probes::ram_write_rises[ram];
      if (reads != int'(read_expected[ram]))
        fail($sformatf("SRAM %0d: rclk rose %0d times at a core edge with ren_in %b", ram, reads,
                       read_expected[ram]));
      if (writes != int'(write_expected[ram]))
        fail($sformatf("SRAM %0d: wclk rose %0d times at a core edge with wen_in %b", ram, writes,
                       write_expected[ram]));
      read_rises += reads;
      write_rises += writes;
    end
    port_cycles++;
  endfunction

  initial begin
    forever begin
      @(negedge bench.clk or negedge scan_mode);
      #(bench.period_ns * 0.4);
      if (scan_mode) begin
        port_armed = 0;
      end else begin
        if (port_armed)
          check_ports();
        arm_ports();
      end
    end
  end

  // The enables read before the clocks stopped for test mode were never
  // clocked, so the count starts afresh when scan_mode falls.
  initial begin
    forever begin
      @(negedge scan_mode);
      port_armed = 0;
    end
  end

  // EDGE RECORD

  real scan_rise_ns;
  real scan_fall_ns;
  bit  shift_expected;  // scan_en at the last falling edge of scan_clk
  bit  known;           // a falling edge has passed since scan_mode rose
  real scan_mode_ns;
  real scan_en_ns;

  int  tap_rises [GROUPS];
  int  tap_falls [GROUPS];
  real tap_rise_ns [GROUPS];
  real tap_fall_ns [GROUPS];
  int  group_rises [GROUPS];
  int  group_falls [GROUPS];
  real group_rise_ns [GROUPS];
  int  apb_rises;
  int  apb_falls;
  real apb_rise_ns;

  always @(posedge scan_clk)
    scan_rise_ns = $realtime;

  // A change of scan_en at the falling edge itself may be taken either way, so
  // the group clocks are not checked until the next falling edge.
  always @(negedge scan_clk) begin
    scan_fall_ns = $realtime;
    shift_expected = scan_en;
    known = scan_mode && scan_en_ns != $realtime;
  end

  initial begin
    forever begin
      @(scan_en);
      scan_en_ns = $realtime;
      if (scan_en_ns == scan_fall_ns)
        known = 0;
    end
  end

  // Bare event lists are kept in processes of their own, since the simulator
  // takes an always block without a timing control inside as combinational
  // and ignores its list.
  initial begin
    forever begin
      @(scan_mode);
      reset_counts();
    end
  end

  function automatic void reset_counts();
    scan_mode_ns = $realtime;
    known = 0;
    for (int group = 0; group < GROUPS; group++) begin
      tap_rises[group] = 0;
      tap_falls[group] = 0;
      group_rises[group] = 0;
      group_falls[group] = 0;
    end
    apb_rises = 0;
    apb_falls = 0;
    for (int ram = 0; ram < RAMS; ram++)
      mcp_clock_probes::ram_changes[ram] = 0;
  endfunction

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always @(posedge tap[group]) begin
      tap_rises[group]++;
      tap_rise_ns[group] = $realtime;
    end

    always @(negedge tap[group]) begin
      tap_falls[group]++;
      tap_fall_ns[group] = $realtime;
    end

    always @(posedge group_clk[group]) begin
      group_rises[group]++;
      group_rise_ns[group] = $realtime;
    end

    always @(negedge group_clk[group])
      group_falls[group]++;

    // A group takes scan_en only at the falling edge of its own tap.
    initial begin
      forever begin
        @(group_scan_en[group]);
        if (scan_mode && known && $realtime != scan_mode_ns && $realtime != tap_fall_ns[group])
          fail($sformatf("group %0d scan enable changed away from the falling edge of tap %0d",
                         group, group));
      end
    end
  end

  always @(posedge apb_side_clk) begin
    apb_rises++;
    apb_rise_ns = $realtime;
  end

  always @(negedge apb_side_clk)
    apb_falls++;

  // CHECK POINTS

  // Each half period of scan_clk is checked just before it ends, when every tap
  // has settled.
  longint shift_checks = 0;
  longint capture_checks = 0;
  longint switches = 0;
  bit     last_mode_shift;

  function automatic void check_half(bit high);
    int source;
    string phase;
    string mode;
    phase = "low";
    if (high)
      phase = "high";
    mode = "capture";
    if (shift_expected)
      mode = "shift";

    if (!scan_mode)
      return;

    // taps
    for (int group = 0; group < GROUPS; group++) begin
      if (tap[group] != high)
        fail($sformatf("tap %0d is %b in the %s half of scan_clk", group, tap[group], phase));
      if (high && (tap_rises[group] != 1 || tap_falls[group] != 0
                   || tap_rise_ns[group] < scan_rise_ns))
        fail($sformatf("tap %0d: %0d rising and %0d falling edges in the high half of scan_clk",
                       group, tap_rises[group], tap_falls[group]));
      if (!high && (tap_falls[group] != 1 || tap_rises[group] != 0
                    || tap_fall_ns[group] < scan_fall_ns))
        fail($sformatf("tap %0d: %0d rising and %0d falling edges in the low half of scan_clk",
                       group, tap_rises[group], tap_falls[group]));
      if (high && group > 0 && tap_rises[group] == 1 && tap_rises[group - 1] == 1
          && tap_rise_ns[group] < tap_rise_ns[group - 1])
        fail($sformatf("tap %0d rose ahead of tap %0d", group, group - 1));
    end

    // group clocks, once the group scan enables are known
    if (known) begin
      for (int group = 0; group < GROUPS; group++) begin
        source = shift_expected ? group : 0;
        if (group_scan_en[group] != shift_expected)
          fail($sformatf("group %0d scan enable %b, expected %b", group, group_scan_en[group],
                         shift_expected));
        if (group_clk[group] != tap[source])
          fail($sformatf("group %0d clock does not follow tap %0d in %s", group, source, mode));
        if (high && (group_rises[group] != 1 || group_falls[group] != 0
                     || group_rise_ns[group] < tap_rise_ns[source]))
          fail($sformatf("group %0d clock: %0d rising and %0d falling edges in the high half of scan_clk",
                         group, group_rises[group], group_falls[group]));
        if (!high && (group_falls[group] != 1 || group_rises[group] != 0))
          fail($sformatf("group %0d clock: %0d rising and %0d falling edges in the low half of scan_clk",
                         group, group_rises[group], group_falls[group]));
        if (high && group > 0 && group_rises[group] == 1 && group_rises[group - 1] == 1
            && group_rise_ns[group] < group_rise_ns[group - 1])
          fail($sformatf("group %0d clock rose ahead of group %0d", group, group - 1));
      end

      // The APB side is placed in group 0's region and takes tap 0 in both modes.
      if (apb_side_clk != tap[0])
        fail("APB side clock does not follow tap 0");
      if (high && (apb_rises != 1 || apb_falls != 0 || apb_rise_ns < tap_rise_ns[0]))
        fail($sformatf("APB side clock: %0d rising and %0d falling edges in the high half of scan_clk",
                       apb_rises, apb_falls));
      if (!high && (apb_falls != 1 || apb_rises != 0))
        fail($sformatf("APB side clock: %0d rising and %0d falling edges in the low half of scan_clk",
                       apb_rises, apb_falls));

      if (shift_expected)
        shift_checks++;
      else
        capture_checks++;
      if (shift_checks + capture_checks > 1 && shift_expected != last_mode_shift)
        switches++;
      last_mode_shift = shift_expected;
    end

    // SRAM pins
    if (ram_ren != '0 || ram_wen != '0)
      fail($sformatf("SRAM enables in test mode, read %b write %b", ram_ren, ram_wen));
    for (int ram = 0; ram < RAMS; ram++)
      if (mcp_clock_probes::ram_changes[ram] != 0)
        fail($sformatf("read data of SRAM %0d changed in test mode", ram));

    for (int group = 0; group < GROUPS; group++) begin
      tap_rises[group] = 0;
      tap_falls[group] = 0;
      group_rises[group] = 0;
      group_falls[group] = 0;
    end
    apb_rises = 0;
    apb_falls = 0;
  endfunction

  initial begin
    forever begin
      @(scan_clk);
      #(scan_period_ns * 0.45);
      check_half(scan_clk);
    end
  end

  // LINK DISABLE TAKE

  // The core's take of a LINK_DISABLE write puts the new mask in effect for
  // the picking of cycle t+3 onward. The model holds every header accepted
  // during the transfer to that cycle once it knows the take.
  initial begin
    forever begin
      @(posedge bench.core_clock);
      #(bench.period_ns * 0.5);
      if (bench.rst_n && !bench.scan_mode && mcp_clock_probes::access_take === 1'b1 && bench.model != null)
        bench.model.disable_taken(bench.cycle);
    end
  end

  // SUMMARY

  always @(negedge scan_mode)
    $display("inside checks: %0d shift and %0d capture half periods, %0d switches, %0d headers and %0d APB writes taken",
             shift_checks, capture_checks, switches, headers_taken, apb_writes);

  // The test-mode runs must have reached every case, or the checks above saw
  // nothing.
  final begin
    string missing;
    missing = "";
    if (test == "test_clocks" || test == "shift_power") begin
      if (shift_checks < 16)
        missing = {missing, " shift"};
      if (capture_checks < 16)
        missing = {missing, " capture"};
      if (switches < 2)
        missing = {missing, " switches"};
      if (headers_taken == 0)
        missing = {missing, " headers"};
      if (apb_writes == 0)
        missing = {missing, " APB writes"};
      if (missing != "")
        $display("BENCH FAIL: inside checks never saw:%s", missing);
    end
    if (port_cycles == 0 || read_rises == 0 || write_rises == 0)
      $display("BENCH FAIL: inside checks saw %0d core edges with %0d SRAM reads and %0d writes in functional mode",
               port_cycles, read_rises, write_rises);
    if ($test$plusargs("sram_port_counts"))
      $display("inside checks: %0d core edges with %0d SRAM read and %0d write clock rises in functional mode",
               port_cycles, read_rises, write_rises);
    if (test == "link_disable" && mcp_clock_probes::take_gates_found != 1)
      $display("BENCH FAIL: inside checks found %0d access gates of the core side, expected 1",
               mcp_clock_probes::take_gates_found);
    if (test == "link_disable" && (bench.model.takes_seen < 20 || bench.model.boundary_old == 0
                                   || bench.model.boundary_new == 0))
      $display("BENCH FAIL: inside checks saw %0d LINK_DISABLE takes and %0d and %0d half-cells told apart in cycles t+2 and t+3",
               bench.model.takes_seen, bench.model.boundary_old, bench.model.boundary_new);
  end

endmodule
