// Four-state reset check of the receive path

`timescale 1ps/1ps

module tb_reset_x;

  logic         rx_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [131:0] pcs_data = 'x;
  logic         pcs_lock = 1'bx;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         rd_first;
  logic         rd_last;
  logic [4:0]   rd_bytes;
  logic [15:0]  rd_seq;
  logic         rd_seq_ok;
  logic         rd_crc_ok;
  logic         rd_len_ok;
  logic         rd_abort;
  logic         stopped;
  logic         flush_abort;
  int           errors = 0;

  always #640 rx_clk = ~rx_clk;
  always #444 core_clk = ~core_clk;

  rxb_rx_path dut (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .test_mode   (1'b0),
    .pcs_data    (pcs_data),
    .pcs_lock    (pcs_lock),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rd_valid    (rd_valid),
    .rd_ready    (1'b1),
    .rd_data     (rd_data),
    .rd_first    (rd_first),
    .rd_last     (rd_last),
    .rd_bytes    (rd_bytes),
    .rd_seq      (rd_seq),
    .rd_seq_ok   (rd_seq_ok),
    .rd_crc_ok   (rd_crc_ok),
    .rd_len_ok   (rd_len_ok),
    .rd_abort    (rd_abort),
    .stop_req    (1'b0),
    .stopped     (stopped),
    .flush_abort (flush_abort)
  );

  task automatic check_known(string phase);
    if ((^{rd_valid, stopped, flush_abort, dut.flush}) === 1'bx) begin
      $display("  error: unknown control output %s: rd_valid %b stopped %b flush_abort %b flush %b",
               phase, rd_valid, stopped, flush_abort, dut.flush);
      errors++;
    end
  endtask

  initial begin
    $display("tb_reset_x: resets held with unknown PCS input");
    repeat (6) @(posedge rx_clk);
    check_known("in reset");
    pcs_data = '0;
    pcs_lock = 1'b0;
    #100;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    $display("tb_reset_x: resets released");
    repeat (60) begin
      @(posedge core_clk);
      #1;
      check_known("after reset");
    end
    if (dut.flush !== 1'b0 || dut.u_cdc_fifo.read_state !== 2'd0) begin
      $display("  error: flush did not complete");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: tb_reset_x");
    end else begin
      $display("FAIL: tb_reset_x, %0d errors", errors);
    end
    $finish;
  end

endmodule
