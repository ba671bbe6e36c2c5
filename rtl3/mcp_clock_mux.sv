// Clock select at the root of one clock tree.
module mcp_clock_mux #(
  // 1 where the shift and capture clocks are both tap 0. The tap then enters
  // the root cell once, on the shift input, selected by test_mode alone, and
  // the capture inputs are tied low, so that no two inputs of the cell switch
  // together and every side input is constant in each mode.
  parameter bit ONE_TEST_CLOCK = 1'b0
) (
  input  logic func_clk,
  input  logic shift_clk,
  input  logic capture_clk,
  input  logic test_mode,
  input  logic shift_en,
  output logic clk_out
);

  logic select_func;
  logic select_shift;
  logic select_capture;

  // SELECT DECODE
  assign select_func = !test_mode;
  assign select_shift = ONE_TEST_CLOCK ? test_mode : test_mode & shift_en;
  assign select_capture = ONE_TEST_CLOCK ? 1'b0 : test_mode & !shift_en;

  // The kit has no clock mux cell. One AO222 with one-hot selects passes every
  // clock through a single positive-unate arc, so the timer and the tree builder
  // see one fixed root cell per tree.
  AO222x2_ASAP7_75t_L u_mux (
    .Y  (clk_out),
    .A1 (func_clk),
    .A2 (select_func),
    .B1 (shift_clk),
    .B2 (select_shift),
    .C1 (ONE_TEST_CLOCK ? 1'b0 : capture_clk),
    .C2 (select_capture)
  );

endmodule
