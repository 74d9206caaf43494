// ASAP7 sequential cells for the shift simulation
`timescale 1ns/1ps

// Every flop output moves 20 ps after its clock edge. The clock buffers have
// no delay here, so this keeps a flop behind a deeper buffer from taking its
// neighbour's new value, whatever order the simulator evaluates them in.
`define SHIFT_CLOCK_TO_Q #0.02

module asap7_scan_flop (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK)
    QN <= `SHIFT_CLOCK_TO_Q ~(SE ? SI : D);

endmodule

module asap7_flop (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK)
    QN <= `SHIFT_CLOCK_TO_Q ~D;

endmodule

module asap7_flop_set_reset (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= `SHIFT_CLOCK_TO_Q 1'b1;
    else if (!SETN)
      QN <= `SHIFT_CLOCK_TO_Q 1'b0;
    else
      QN <= `SHIFT_CLOCK_TO_Q ~D;

endmodule

module asap7_clock_gate (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
