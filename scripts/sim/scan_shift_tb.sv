`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam real PERIOD = 10.0;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  integer            seed;
  integer            cycle;
  integer            chain;

  // the netlist's own ports, tied for shift
  `include "scan_dut.svh"

  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2.0) clock = ~clock;
  end

  // Sample scan_out in the low phase, once the lockup latches are open,
  // then set the bit that the next rising edge shifts in.
  initial begin
    seed = `SCAN_SEED;
    scan_in = '0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = $random(seed);
      end
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
