// Functional models of the kit cells that the RTL instantiates, for Icarus.
`timescale 1ns / 1ps

// The enable latch is transparent while CLK is low, so an unknown enable
// reaches GCLK only in a cycle where it is still unknown at the rising edge.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module BUFx4_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule
