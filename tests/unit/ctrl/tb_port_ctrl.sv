// Port control testbench

module tb_port_ctrl;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       enable = 1'b1;
  logic       stopped = 1'b0;
  logic       stop;
  logic       gate_enable;
  logic [1:0] state;
  logic       port_start;

  rxb_port_ctrl dut (.*);

  always #1 clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s (state %0d stop %b gate %b start %b)", $time, what, state, stop, gate_enable, port_start);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #0.5;
  endtask

  task automatic expect_outputs(input int expected_state, input bit expected_stop, input bit expected_gate, input bit expected_start, input string what);
    check(state == 2'(expected_state) && stop === expected_stop && gate_enable === expected_gate && port_start === expected_start, what);
  endtask

  // Count cycles with stop high while the gate is open
  int starts_seen = 0;

  always @(posedge clk) begin
    if (port_start) begin
      starts_seen++;
    end
  end

  initial begin
    $display("port_ctrl: reset");
    repeat (3) tick();
    expect_outputs(0, 1'b0, 1'b1, 1'b0, "in reset: up, gate open");
    rst_n = 1'b1;
    tick();
    expect_outputs(0, 1'b0, 1'b1, 1'b0, "up after reset");

    $display("port_ctrl: stop");
    enable = 1'b0;
    tick();
    expect_outputs(1, 1'b1, 1'b1, 1'b0, "stopping");
    enable = 1'b1;
    repeat (5) tick();
    expect_outputs(1, 1'b1, 1'b1, 1'b0, "enable during a stop waits for its end");
    stopped = 1'b1;
    tick();
    expect_outputs(2, 1'b1, 1'b0, 1'b0, "down with the gate closed");

    $display("port_ctrl: start taken after the stop completes");
    tick();
    expect_outputs(3, 1'b1, 1'b1, 1'b0, "starting: gate open, stop held");
    tick();
    expect_outputs(3, 1'b1, 1'b1, 1'b0, "second cycle with stop held");
    tick();
    expect_outputs(3, 1'b0, 1'b1, 1'b1, "stop dropped with the start pulse");
    enable = 1'b0;
    tick();
    expect_outputs(3, 1'b0, 1'b1, 1'b0, "start pulse lasts one cycle");
    repeat (3) tick();
    expect_outputs(3, 1'b0, 1'b1, 1'b0, "waits for stopped to fall");
    stopped = 1'b0;
    tick();
    expect_outputs(0, 1'b0, 1'b1, 1'b0, "up once stopped falls");
    tick();
    expect_outputs(1, 1'b1, 1'b1, 1'b0, "disable during the start taken after it");
    stopped = 1'b1;
    tick();
    expect_outputs(2, 1'b1, 1'b0, 1'b0, "down again");
    repeat (4) tick();
    expect_outputs(2, 1'b1, 1'b0, 1'b0, "stays down while disabled");
    check(starts_seen == 1, "one start pulse");

    $display("port_ctrl: second start holds the stop as long as the first");
    enable = 1'b1;
    tick();
    expect_outputs(3, 1'b1, 1'b1, 1'b0, "second start: gate open, stop held");
    tick();
    expect_outputs(3, 1'b1, 1'b1, 1'b0, "second start: second cycle with stop held");
    tick();
    expect_outputs(3, 1'b0, 1'b1, 1'b1, "second start: stop dropped with the start pulse");
    stopped = 1'b0;
    tick();
    expect_outputs(0, 1'b0, 1'b1, 1'b0, "up after the second start");
    check(starts_seen == 2, "two start pulses");
    enable = 1'b0;
    tick();
    stopped = 1'b1;
    tick();
    expect_outputs(2, 1'b1, 1'b0, 1'b0, "down for the reset below");

    $display("port_ctrl: reset while down opens the gate");
    rst_n = 1'b0;
    tick();
    expect_outputs(0, 1'b0, 1'b1, 1'b0, "reset opens the gate");

    $display("port_ctrl: %0d checks", checks);
    if (errors == 0) begin
      $display("PASS tb_port_ctrl");
    end else begin
      $display("FAIL tb_port_ctrl: %0d errors", errors);
    end
    $finish;
  end

endmodule
