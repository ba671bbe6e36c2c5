// Forces a handshake output low while the raw reset pin is low.
module mcp_reset_gate (
  input  logic data,
  input  logic reset_n,
  output logic gated
);

  // A named cell, so that the asynchronous bound on the reset input can end at its pin.
  AND2x2_ASAP7_75t_L u_and (
    .A (data),
    .B (reset_n),
    .Y (gated)
  );

endmodule
