// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;
`ifdef TOP
  localparam logic [CHAINS-1:0] PCLK_CHAINS = `PCLK_CHAINS;
`else
  localparam logic [CHAINS-1:0] PCLK_CHAINS = '0;
`endif

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] clk_in = '0;
  logic [CHAINS-1:0] pclk_in = '0;
  wire [CHAINS-1:0] scan_in = (clk_in & ~PCLK_CHAINS) | (pclk_in & PCLK_CHAINS);
  wire [CHAINS-1:0] scan_out;
  logic [63:0] clk_state = 64'h9e37_79b9_7f4a_7c15;
  logic [63:0] pclk_state = 64'hd1b5_4a32_d192_ed03;

  // Hold the shift mode of the shift constraints
  // The functional inputs are left open, so Verilator ties them low. In shift
  // mode every flop loads SI and every clock gate is open, so they reach no
  // flop.
  `DUT dut (
    .clk(clk),
`ifdef TOP
    .pclk(pclk),
    .presetn(1'b1),
`endif
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run clk at 10 ns and pclk at 13 ns
  // Each chain shifts on its own clock. The two periods differ so that a chain
  // that crosses from one clock to the other cannot shift cleanly, and pclk's
  // edges fall 1.25 ns off the 5 ns grid of clk's, so the two never meet.
  always #5 clk = ~clk;

  initial begin
    #1.25;
    forever #6.5 pclk = ~pclk;
  end

  // Shift a pseudo-random pattern into every chain on its own clock
  // Each S line (clk) or P line (pclk) gives the bits driven in that cycle and
  // the outputs sampled just before them, both at the clock's falling edge.
  initial begin
    $display("scan_shift_tb: %0d chains, %0d cycles of each clock", CHAINS, CYCLES);
    fork
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge clk);
        clk_state = clk_state ^ (clk_state << 13);
        clk_state = clk_state ^ (clk_state >> 7);
        clk_state = clk_state ^ (clk_state << 17);
        clk_in = clk_state[CHAINS-1:0];
        $display("S %0d %h %h", cycle, clk_in, scan_out);
      end
`ifdef TOP
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge pclk);
        pclk_state = pclk_state ^ (pclk_state << 13);
        pclk_state = pclk_state ^ (pclk_state >> 7);
        pclk_state = pclk_state ^ (pclk_state << 17);
        pclk_in = pclk_state[CHAINS-1:0];
        $display("P %0d %h %h", cycle, pclk_in, scan_out);
      end
`endif
    join
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
