// Shift bench: a pattern into every scan input at the shift clock, each scan output printed per cycle
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_input = 'x;
  logic [CHAINS-1:0] scan_output;
  logic [CHAINS-1:0] pattern [CYCLES];

  scan_dut dut (
    .clock       (clock),
    .scan_input  (scan_input),
    .scan_output (scan_output)
  );

  // 100 MHz shift clock
  always #5 clock = ~clock;

  initial begin
    $readmemb(`SCAN_PATTERN, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $display("SHIFT %0d %b", cycle, scan_output);
      scan_input = pattern[cycle];
    end
    @(negedge clock);
    $display("SHIFT %0d %b", CYCLES, scan_output);
    $display("SHIFT END");
    $finish;
  end

endmodule
