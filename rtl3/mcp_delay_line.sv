// Stagger delay line with one tap per shift clock group.
module mcp_delay_line #(
  parameter int TAPS = 4,
  parameter int STEP_CELLS = 9  // hold buffers per step
) (
  input  logic            clk_in,
  output logic [TAPS-1:0] tap
);

  localparam int FIRST_HALF = STEP_CELLS / 2;
  localparam int SECOND_HALF = STEP_CELLS - FIRST_HALF;

  assign tap[0] = clk_in;

  // Each step inverts before each half of its buffers. Hold buffers fall about
  // 15% slower than they rise, and a plain chain would stretch the high phase of
  // the last tap by about 0.4 ns at SS. Running half the buffers on the inverted
  // clock gives both edges the same delay, so every tap keeps the input duty cycle.
  for (genvar s = 1; s < TAPS; s++) begin : g_step
    logic [FIRST_HALF:0] inverted;
    logic [SECOND_HALF:0] restored;

    INVx1_ASAP7_75t_SL u_invert (
      .Y (inverted[0]),
      .A (tap[s-1])
    );

    for (genvar c = 0; c < FIRST_HALF; c++) begin : g_inverted
      HB4xp67_ASAP7_75t_SL u_delay (
        .Y (inverted[c+1]),
        .A (inverted[c])
      );
    end

    INVx1_ASAP7_75t_SL u_restore (
      .Y (restored[0]),
      .A (inverted[FIRST_HALF])
    );

    for (genvar c = 0; c < SECOND_HALF; c++) begin : g_restored
      HB4xp67_ASAP7_75t_SL u_delay (
        .Y (restored[c+1]),
        .A (restored[c])
      );
    end

    assign tap[s] = restored[SECOND_HALF];
  end

endmodule
