// Sequence check unit test

module tb_seq_check;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        check = 1'b0;
  logic [15:0] seq = 16'd0;
  logic        seq_ok = 1'b0;
  logic        nack_valid = 1'b0;
  logic [15:0] nack_seq = 16'd0;
  logic [1:0]  frame_class;
  logic        report;
  int          errors = 0;
  int          cyc = 0;

  // hold-off of rxb_seq_check after a core reset and after a port start
  localparam int HOLD_OFF = 1024;

  rxb_seq_check dut (.*);

  always #5 clk = !clk;

  // Cycle 0 is the first cycle out of reset, or the cycle after a start.
  always @(posedge clk) cyc <= cyc + 1;

  // return in cycle k - 1, so that the next frame() checks in cycle k
  task automatic wait_cycle(input int k);
    @(negedge clk);
    while (cyc < k - 1) @(negedge clk);
    if (cyc != k - 1) begin
      $display("FAIL test ran past cycle %0d (now %0d)", k, cyc + 1);
      errors++;
    end
  endtask

  // check one first word against the expected class
  task automatic frame(input logic [15:0] number, input bit ok, input logic [1:0] want_class, input bit want_report);
    @(negedge clk);
    check = 1'b1;
    seq = number;
    seq_ok = ok;
    #1;
    if (frame_class !== want_class || report !== want_report) begin
      $display("FAIL seq %0d ok %0d: class %0d report %0d, expected %0d %0d", number, ok, frame_class, report, want_class, want_report);
      errors++;
    end
    @(posedge clk);
    #1 check = 1'b0;
  endtask

  task automatic nack(input logic [15:0] number);
    @(negedge clk);
    nack_valid = 1'b1;
    nack_seq = number;
    @(posedge clk);
    #1 nack_valid = 1'b0;
  endtask

  task automatic start_port();
    @(negedge clk);
    restart = 1'b1;
    cyc = -1;
    @(posedge clk);
    #1 restart = 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cyc = 0;

    $display("hold-off after the core reset: every data frame is dropped without a report");
    frame(16'h0010, 1'b1, 2'd3, 1'b0);
    frame(16'h0010, 1'b0, 2'd3, 1'b0);
    nack(16'h0010);
    frame(16'h0011, 1'b1, 2'd3, 1'b0);
    wait_cycle(500);
    frame(16'h0012, 1'b1, 2'd3, 1'b0);
    wait_cycle(HOLD_OFF - 1);
    frame(16'h0010, 1'b1, 2'd3, 1'b0);
    if (dut.synced !== 1'b0) begin
      $display("FAIL synced during the hold-off");
      errors++;
    end

    $display("the first good check after the hold-off (cycle %0d) syncs", HOLD_OFF);
    frame(16'h0100, 1'b1, 2'd0, 1'b1);
    frame(16'h0101, 1'b1, 2'd0, 1'b1);

    $display("gap, duplicate, failed check once synced");
    frame(16'h0105, 1'b1, 2'd2, 1'b1);
    frame(16'h0101, 1'b1, 2'd1, 1'b1);
    frame(16'h0102, 1'b0, 2'd3, 1'b1);
    frame(16'h0102, 1'b1, 2'd0, 1'b1);

    $display("distance limits around 32768");
    frame(16'h0103 + 16'd32767, 1'b1, 2'd2, 1'b1);
    frame(16'h0103 + 16'd32768, 1'b1, 2'd1, 1'b1);
    frame(16'h0103, 1'b1, 2'd0, 1'b1);

    $display("wrap from 0xffff to 0");
    nack(16'hffff);
    frame(16'hffff, 1'b1, 2'd0, 1'b1);
    frame(16'h0000, 1'b1, 2'd0, 1'b1);

    $display("NACK sets E back, also in the cycle of a check");
    nack(16'h0000);
    frame(16'h0001, 1'b1, 2'd2, 1'b1);
    frame(16'h0000, 1'b1, 2'd0, 1'b1);
    @(negedge clk);
    nack_valid = 1'b1;
    nack_seq = 16'h0000;
    check = 1'b1;
    seq = 16'h0000;
    seq_ok = 1'b1;
    #1;
    if (frame_class !== 2'd0) begin
      $display("FAIL same-cycle NACK: class %0d", frame_class);
      errors++;
    end
    @(posedge clk);
    #1;
    nack_valid = 1'b0;
    check = 1'b0;
    frame(16'h0001, 1'b1, 2'd0, 1'b1);

    $display("a check in the cycle of a port start is dropped");
    @(negedge clk);
    restart = 1'b1;
    check = 1'b1;
    seq = 16'h0002;
    seq_ok = 1'b1;
    #1;
    if (frame_class !== 2'd3 || report !== 1'b0) begin
      $display("FAIL check with restart: class %0d report %0d", frame_class, report);
      errors++;
    end
    cyc = -1;
    @(posedge clk);
    #1;
    restart = 1'b0;
    check = 1'b0;

    $display("port start clears sync and starts the hold-off again");
    frame(16'h0002, 1'b1, 2'd3, 1'b0);
    wait_cycle(700);
    frame(16'h4000, 1'b1, 2'd3, 1'b0);

    $display("a start inside the hold-off restarts its count");
    start_port();
    wait_cycle(HOLD_OFF - 1);
    frame(16'h4000, 1'b1, 2'd3, 1'b0);
    frame(16'h4000, 1'b0, 2'd3, 1'b0);
    frame(16'h4000, 1'b1, 2'd0, 1'b1);
    frame(16'h4001, 1'b1, 2'd0, 1'b1);

    $display("port start after sync: dropped for the hold-off, then resync");
    start_port();
    frame(16'h4002, 1'b1, 2'd3, 1'b0);
    wait_cycle(HOLD_OFF - 1);
    frame(16'h4002, 1'b1, 2'd3, 1'b0);
    frame(16'h4000, 1'b0, 2'd3, 1'b0);
    frame(16'h4000, 1'b1, 2'd0, 1'b1);
    frame(16'h4001, 1'b1, 2'd0, 1'b1);
    frame(16'h4005, 1'b1, 2'd2, 1'b1);

    $display("core reset after sync: dropped for the hold-off, then resync");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    cyc = 0;
    frame(16'h4002, 1'b1, 2'd3, 1'b0);
    wait_cycle(HOLD_OFF - 1);
    frame(16'h4002, 1'b1, 2'd3, 1'b0);
    $display("unsynced after the hold-off: failed check is silent, first good check syncs");
    frame(16'h1234, 1'b0, 2'd3, 1'b0);
    frame(16'h0777, 1'b1, 2'd0, 1'b1);
    frame(16'h0778, 1'b1, 2'd0, 1'b1);
    frame(16'h0777, 1'b1, 2'd1, 1'b1);

    if (errors == 0) begin
      $display("PASS tb_seq_check");
    end else begin
      $display("FAIL tb_seq_check: %0d errors", errors);
    end
    $finish;
  end

endmodule
