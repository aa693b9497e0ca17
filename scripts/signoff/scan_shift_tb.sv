// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

  // Hold the shift mode of the shift constraints
  // The functional inputs are left open, so Verilator ties them low. In shift
  // mode every flop loads SI and every clock gate is open, so they reach no
  // flop. Both clocks of the top run in phase at 100 MHz.
  `DUT dut (
    .clk(clk),
`ifdef TOP
    .pclk(clk),
    .presetn(1'b1),
`endif
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // Shift a pseudo-random pattern into every chain
  // Each line gives the bits driven in that cycle and the outputs sampled
  // just before them, both at the falling edge.
  initial begin
    $display("scan_shift_tb: %0d chains, %0d cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      scan_in = state[CHAINS-1:0];
      $display("S %0d %h %h", cycle, scan_in, scan_out);
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
