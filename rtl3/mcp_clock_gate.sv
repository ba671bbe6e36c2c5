// Integrated clock gate for a register bank.
module mcp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule
