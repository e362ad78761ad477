// Pause timer unit test

module tb_pause_timers;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear = 1'b0;
  logic         load = 1'b0;
  logic [7:0]   load_mask = 8'd0;
  logic [127:0] load_time = 128'd0;
  logic [7:0]   pause;
  int           errors = 0;
  int           cycles;

  rxb_pause_timers dut (.*);

  always #5 clk = !clk;

  task automatic load_times(input logic [7:0] mask, input logic [127:0] times);
    @(negedge clk);
    load = 1'b1;
    load_mask = mask;
    load_time = times;
    @(negedge clk);
    load = 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // 576 quanta take 576 * 4608 / 800 = 3317.76 cycles
    $display("PAUSE of 576 quanta on every priority");
    load_times(8'hff, {8{16'd576}});
    cycles = 0;
    while (pause != 8'd0 && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    $display("released after %0d cycles", cycles);
    if (cycles < 3316 || cycles > 3320) begin
      $display("FAIL release after %0d cycles, expected about 3318", cycles);
      errors++;
    end

    $display("PFC on priorities 1 and 6, then time zero releases at once");
    load_times(8'h42, {16'd0, 16'd10, 16'd0, 16'd0, 16'd0, 16'd0, 16'd20, 16'd0});
    if (pause !== 8'h42) begin
      $display("FAIL pause %h, expected 42", pause);
      errors++;
    end
    load_times(8'h02, 128'd0);
    if (pause !== 8'h40) begin
      $display("FAIL pause %h, expected 40", pause);
      errors++;
    end
    repeat (30) @(negedge clk);
    if (pause !== 8'h40) begin
      $display("FAIL pause %h after 30 cycles, expected 40", pause);
      errors++;
    end

    $display("clear on stop");
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    if (pause !== 8'h00) begin
      $display("FAIL pause %h after clear", pause);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_pause_timers");
    end else begin
      $display("FAIL tb_pause_timers: %0d errors", errors);
    end
    $finish;
  end

endmodule
