// Scan shift through every chain of one level's netlist
`timescale 1ns/1ps
`include "scan_chains.vh"

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_LENGTH = `SCAN_MAX_LENGTH;
  localparam int CHECKED = 256;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.vh"

  // 100 MHz shift on both clocks
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  reg     pattern [0:CHAINS-1][0:MAX_LENGTH+CHECKED-1];
  integer errors [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer cycles;
  integer chain;
  integer cycle;
  integer failed;
  integer seed = 1;
  reg     expected;

  initial begin
    `SCAN_SETUP

    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("scan: FAIL chain %0d holds no flop", chain);
        $finish;
      end
      if (length[chain] + CHECKED > cycles)
        cycles = length[chain] + CHECKED;
      errors[chain] = 0;
      compared[chain] = 0;
      for (cycle = 0; cycle < MAX_LENGTH + CHECKED; cycle = cycle + 1)
        pattern[chain][cycle] = ($random(seed) >> 7) & 1;
    end

    // After n rising edges the last flop of a chain of L holds bit n - L of
    // the pattern, inverted once per flop and once per inverter on the way.
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = pattern[chain][0];
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("scan: chain %0d cycle %0d scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            errors[chain] = errors[chain] + 1;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan: chain %0d of %0d flops, %0d bits shifted out, %0d wrong",
               chain, length[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] != CHECKED)
        failed = 1;
    end
    if (failed)
      $display("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
