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

  rxb_seq_check dut (.*);

  always #5 clk = !clk;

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

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    $display("unsynced: failed check is silent, first good check syncs");
    frame(16'h1234, 1'b0, 2'd3, 1'b0);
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

    $display("port start clears sync");
    @(negedge clk);
    restart = 1'b1;
    @(posedge clk);
    #1 restart = 1'b0;
    frame(16'h4000, 1'b0, 2'd3, 1'b0);
    frame(16'h4000, 1'b1, 2'd0, 1'b1);
    frame(16'h4001, 1'b1, 2'd0, 1'b1);

    if (errors == 0) begin
      $display("PASS tb_seq_check");
    end else begin
      $display("FAIL tb_seq_check: %0d errors", errors);
    end
    $finish;
  end

endmodule
