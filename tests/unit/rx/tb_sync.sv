// Synchroniser unit test

`timescale 1ps/1ps

module tb_sync;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] d = 3'b000;
  logic [2:0] q;
  logic       rst_pin = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_out;
  int         errors = 0;

  always #500 clk = ~clk;

  rxb_sync #(.WIDTH(3), .RESET_VALUE(3'b101)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  rxb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin),
    .test_mode (test_mode),
    .rst_n_out (rst_out)
  );

  task automatic expect_value(string what, logic [2:0] got, logic [2:0] want);
    if (got !== want) begin
      $display("  error: %s is %b, expected %b", what, got, want);
      errors++;
    end
  endtask

  initial begin
    $display("tb_sync: reset value");
    repeat (2) @(posedge clk);
    #1;
    expect_value("q in reset", q, 3'b101);

    $display("tb_sync: two-edge delay");
    rst_n = 1'b1;
    d = 3'b010;
    @(posedge clk);
    #1;
    expect_value("q after one edge", q, 3'b101);
    @(posedge clk);
    #1;
    expect_value("q after two edges", q, 3'b010);

    $display("tb_sync: reset release after two edges");
    #200;
    rst_pin = 1'b1;
    @(posedge clk);
    #1;
    expect_value("reset after e1", {2'b00, rst_out}, 3'b000);
    @(posedge clk);
    #1;
    expect_value("reset after e2", {2'b00, rst_out}, 3'b001);

    $display("tb_sync: asynchronous assertion");
    #200;
    rst_pin = 1'b0;
    #1;
    expect_value("reset between edges", {2'b00, rst_out}, 3'b000);

    $display("tb_sync: test mode bypass");
    test_mode = 1'b1;
    #1;
    expect_value("test mode low", {2'b00, rst_out}, 3'b000);
    rst_pin = 1'b1;
    #1;
    expect_value("test mode high", {2'b00, rst_out}, 3'b001);

    if (errors == 0) begin
      $display("PASS: tb_sync");
    end else begin
      $display("FAIL: tb_sync, %0d errors", errors);
    end
    $finish;
  end

endmodule
