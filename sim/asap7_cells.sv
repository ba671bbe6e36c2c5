// Zero-delay models of the ASAP7 cells that the RTL instantiates, for simulation only.
/* verilator lint_off DECLFILENAME */

// CLOCK GATE
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_level;

  always_latch begin
    if (!CLK) begin
      open_level = ENA | SE;
    end
  end

  assign GCLK = CLK & open_level;

endmodule

// CLOCK MUX
module AO222x2_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  input  logic C1,
  input  logic C2
);

  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);

endmodule

// DELAY LINE
module HB4xp67_ASAP7_75t_SL (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule

module INVx1_ASAP7_75t_SL (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

// RESET GATE
module AND2x2_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
