// Group clocks, stagger taps, scan enables and reset synchronizers.
module mcp_clocking #(
  parameter int APB_GROUP = 0,  // stagger group whose region holds the APB side
  parameter int STEP_CELLS = 9
) (
  input  logic       clk,
  input  logic       scan_clk,
  input  logic       apb_clk,
  input  logic       rst_n,
  input  logic       apb_rst_n,
  input  logic       scan_mode,
  input  logic       scan_en,
  output logic [3:0] group_clk,
  output logic       apb_side_clk,
  output logic [3:0] group_scan_en,
  output logic       apb_scan_en,
  output logic       core_rst,
  output logic       apb_rst,
  output logic       core_rst_apb,
  output logic       apb_rst_core
);

  localparam int GROUPS = 4;

  logic [GROUPS-1:0] tap;
  logic              core_run;      // rst_n in the core domain
  logic              apb_run;       // apb_rst_n in the APB domain
  logic              core_run_apb;  // rst_n in the APB domain
  logic              apb_run_core;  // apb_rst_n in the core domain

  // STAGGER TAPS
  mcp_delay_line #(
    .TAPS       (GROUPS),
    .STEP_CELLS (STEP_CELLS)
  ) u_delay_line (
    .clk_in (scan_clk),
    .tap    (tap)
  );

  // GROUP SCAN ENABLES AND CLOCKS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic shift_enable;

    // Taken on the falling edge of the group's own tap. Tap g then falls after
    // tap 0 and both stay low until tap 0 rises, so the mux select changes while
    // neither of its test clocks is high.
    always_ff @(negedge tap[g]) begin
      shift_enable <= scan_en;
    end

    // A cell of its own, so that the layout finds each group's scan enable
    // by name.
    AND2x2_ASAP7_75t_L u_scan_enable (
      .Y (group_scan_en[g]),
      .A (shift_enable),
      .B (scan_mode)
    );

    // Group 0 shifts and captures on tap 0.
    mcp_clock_mux #(
      .ONE_TEST_CLOCK (g == 0)
    ) u_clock_mux (
      .func_clk    (clk),
      .shift_clk   (tap[g]),
      .capture_clk (tap[0]),
      .test_mode   (scan_mode),
      .shift_en    (group_scan_en[g]),
      .clk_out     (group_clk[g])
    );
  end

  // APB SIDE CLOCK
  // A mux of its own beside the group mux, with the group's inputs and select, so
  // that the APB tree starts at the same depth as the tree of its group.
  assign apb_scan_en = group_scan_en[APB_GROUP];

  mcp_clock_mux #(
    .ONE_TEST_CLOCK (APB_GROUP == 0)
  ) u_apb_clock_mux (
    .func_clk    (apb_clk),
    .shift_clk   (tap[APB_GROUP]),
    .capture_clk (tap[0]),
    .test_mode   (scan_mode),
    .shift_en    (apb_scan_en),
    .clk_out     (apb_side_clk)
  );

  // RESET SYNCHRONIZERS
  mcp_sync u_core_reset_sync (
    .clk (group_clk[0]),
    .d   (rst_n),
    .q   (core_run)
  );

  mcp_sync u_apb_reset_sync (
    .clk (apb_side_clk),
    .d   (apb_rst_n),
    .q   (apb_run)
  );

  mcp_sync u_core_reset_apb_sync (
    .clk (apb_side_clk),
    .d   (rst_n),
    .q   (core_run_apb)
  );

  mcp_sync u_apb_reset_core_sync (
    .clk (group_clk[0]),
    .d   (apb_rst_n),
    .q   (apb_run_core)
  );

  assign core_rst = !core_run;
  assign apb_rst = !apb_run;
  assign core_rst_apb = !core_run_apb;
  assign apb_rst_core = !apb_run_core;

endmodule
