// Clock gate wrapper testbench

`timescale 1ns / 1ps

module tb_clock_gate;

  logic clk = 1'b0;
  logic enable = 1'b1;
  logic test_mode = 1'b0;
  logic gclk;

  rxb_clock_gate dut (.*);

  always #1 clk = ~clk;

  int edges = 0;
  int errors = 0;

  always @(posedge gclk) begin
    edges++;
  end

  // Count gated edges over four clock cycles
  task automatic count_edges(input int expected, input string what);
    edges = 0;
    repeat (4) @(posedge clk);
    #0.5;
    if (edges != expected) begin
      errors++;
      $display("FAIL %s: %0d edges, expected %0d", what, edges, expected);
    end
  endtask

  initial begin
    $display("clock_gate: enable and test mode");
    @(negedge clk);
    count_edges(4, "enabled");
    @(negedge clk);
    enable = 1'b0;
    count_edges(0, "disabled");
    @(negedge clk);
    test_mode = 1'b1;
    count_edges(4, "test mode opens the gate");
    @(negedge clk);
    test_mode = 1'b0;
    @(posedge clk);
    #0.2;
    enable = 1'b1;
    #0.2;
    if (gclk !== 1'b0) begin
      errors++;
      $display("FAIL enable rising in the high phase must not glitch");
    end
    if (errors == 0) begin
      $display("PASS tb_clock_gate");
    end else begin
      $display("FAIL tb_clock_gate: %0d errors", errors);
    end
    $finish;
  end

endmodule
