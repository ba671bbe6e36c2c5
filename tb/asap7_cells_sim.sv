module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module AO222x2_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2, input logic C1, input logic C2);
  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);
endmodule

module AND2x2_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module AND2x4_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module OR2x4_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module AND2x6_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module OR2x6_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module HB1xp67_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module HB2xp67_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module HB3xp67_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module HB4xp67_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx2_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx3_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx4f_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx6f_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx8_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx12_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx12f_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx16f_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx24_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module INVx1_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx3_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx4_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx5_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx6_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx8_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx11_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx13_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module DLLx1_ASAP7_75t_R (output logic Q, input logic D, input logic CLK);
  always_latch
    if (!CLK)
      Q = D;
endmodule

module DHLx1_ASAP7_75t_R (output logic Q, input logic D, input logic CLK);
  always_latch
    if (CLK)
      Q = D;
endmodule

module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module AO222x2_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2, input logic C1, input logic C2);
  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);
endmodule

module AND2x2_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module AND2x4_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module OR2x4_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module AND2x6_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module OR2x6_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module HB1xp67_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module HB2xp67_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module HB3xp67_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module HB4xp67_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx2_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx3_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx4f_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx6f_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx8_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx12_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx12f_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx16f_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx24_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module INVx1_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx3_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx4_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx5_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx6_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx8_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx11_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx13_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module DLLx1_ASAP7_75t_L (output logic Q, input logic D, input logic CLK);
  always_latch
    if (!CLK)
      Q = D;
endmodule

module DHLx1_ASAP7_75t_L (output logic Q, input logic D, input logic CLK);
  always_latch
    if (CLK)
      Q = D;
endmodule

module ICGx1_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module AO222x2_ASAP7_75t_SL (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2, input logic C1, input logic C2);
  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);
endmodule

module AND2x2_ASAP7_75t_SL (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_SL (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module AND2x4_ASAP7_75t_SL (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module OR2x4_ASAP7_75t_SL (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module AND2x6_ASAP7_75t_SL (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module OR2x6_ASAP7_75t_SL (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module HB1xp67_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module HB2xp67_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module HB3xp67_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module HB4xp67_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx2_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx3_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx4f_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx6f_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx8_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx12_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx12f_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx16f_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module BUFx24_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = A;
endmodule

module INVx1_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx3_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx4_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx5_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx6_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx8_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx11_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx13_ASAP7_75t_SL (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module DLLx1_ASAP7_75t_SL (output logic Q, input logic D, input logic CLK);
  always_latch
    if (!CLK)
      Q = D;
endmodule

module DHLx1_ASAP7_75t_SL (output logic Q, input logic D, input logic CLK);
  always_latch
    if (CLK)
      Q = D;
endmodule
