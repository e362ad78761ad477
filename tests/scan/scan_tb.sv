// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  string stimulus_file;
  string response_file;
  integer response;

  `include "scan_dut.svh"

  always #5 test_clock = ~test_clock;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_tb: FAIL, +stimulus= and +response= are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");

    // Sample scan_out, then apply the next bit, both away from the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge test_clock);
      $fwrite(response, "%b\n", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 500 == 0)
        $display("scan_tb: cycle %0d of %0d", cycle, CYCLES);
    end

    $fclose(response);
    $display("scan_tb: done");
    $finish;
  end
endmodule
