// Receive path on rx_clk

module rxb_rx_path (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         test_mode,
  input  logic [131:0] pcs_data,
  input  logic         pcs_lock,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic         rd_first,
  output logic         rd_last,
  output logic [4:0]   rd_bytes,
  output logic [15:0]  rd_seq,
  output logic         rd_seq_ok,
  output logic         rd_crc_ok,
  output logic         rd_len_ok,
  output logic         rd_abort,
  input  logic         stop_req,
  output logic         stopped,
  output logic         flush_abort
);

  logic         rx_rst_sync_n;
  logic         flush;

  logic [127:0] lane_data;
  logic [1:0]   lane_is_data;
  logic [1:0]   lane_is_start;
  logic [1:0]   lane_is_term;
  logic [5:0]   lane_term_bytes;
  logic [1:0]   lane_seq_ok;

  logic         word_valid;
  logic [127:0] word_data;
  logic [4:0]   word_bytes;
  logic         word_first;
  logic         word_final;
  logic         word_abort;
  logic         word_beyond;
  logic         word_over;
  logic         word_len_ok;
  logic         word_tiny;
  logic [15:0]  word_seq;
  logic         word_seq_ok;

  logic         wr_valid;
  logic [127:0] wr_data;
  logic         wr_first;
  logic         wr_last;
  logic [4:0]   wr_bytes;
  logic [15:0]  wr_seq;
  logic         wr_seq_ok;
  logic         wr_crc_ok;
  logic         wr_len_ok;
  logic         wr_abort;

  rxb_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n)
  );

  rxb_pcs_decode u_pcs_decode (
    .clk             (rx_clk),
    .rst_n           (rx_rst_sync_n),
    .pcs_data        (pcs_data),
    .pcs_lock        (pcs_lock),
    .lane_data       (lane_data),
    .lane_is_data    (lane_is_data),
    .lane_is_start   (lane_is_start),
    .lane_is_term    (lane_is_term),
    .lane_term_bytes (lane_term_bytes),
    .lane_seq_ok     (lane_seq_ok)
  );

  rxb_deframe u_deframe (
    .clk             (rx_clk),
    .rst_n           (rx_rst_sync_n),
    .flush           (flush),
    .lane_data       (lane_data),
    .lane_is_data    (lane_is_data),
    .lane_is_start   (lane_is_start),
    .lane_is_term    (lane_is_term),
    .lane_term_bytes (lane_term_bytes),
    .lane_seq_ok     (lane_seq_ok),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_bytes      (word_bytes),
    .word_first      (word_first),
    .word_final      (word_final),
    .word_abort      (word_abort),
    .word_beyond     (word_beyond),
    .word_over       (word_over),
    .word_len_ok     (word_len_ok),
    .word_tiny       (word_tiny),
    .word_seq        (word_seq),
    .word_seq_ok     (word_seq_ok)
  );

  rxb_crc32 u_crc32 (
    .clk         (rx_clk),
    .rst_n       (rx_rst_sync_n),
    .flush       (flush),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_bytes  (word_bytes),
    .word_first  (word_first),
    .word_final  (word_final),
    .word_abort  (word_abort),
    .word_beyond (word_beyond),
    .word_over   (word_over),
    .word_len_ok (word_len_ok),
    .word_tiny   (word_tiny),
    .word_seq    (word_seq),
    .word_seq_ok (word_seq_ok),
    .out_valid   (wr_valid),
    .out_data    (wr_data),
    .out_first   (wr_first),
    .out_last    (wr_last),
    .out_bytes   (wr_bytes),
    .out_seq     (wr_seq),
    .out_seq_ok  (wr_seq_ok),
    .out_crc_ok  (wr_crc_ok),
    .out_len_ok  (wr_len_ok),
    .out_abort   (wr_abort)
  );

  rxb_cdc_fifo u_cdc_fifo (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_sync_n),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_first    (wr_first),
    .wr_last     (wr_last),
    .wr_bytes    (wr_bytes),
    .wr_seq      (wr_seq),
    .wr_seq_ok   (wr_seq_ok),
    .wr_crc_ok   (wr_crc_ok),
    .wr_len_ok   (wr_len_ok),
    .wr_abort    (wr_abort),
    .wr_flush    (flush),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (rd_data),
    .rd_first    (rd_first),
    .rd_last     (rd_last),
    .rd_bytes    (rd_bytes),
    .rd_seq      (rd_seq),
    .rd_seq_ok   (rd_seq_ok),
    .rd_crc_ok   (rd_crc_ok),
    .rd_len_ok   (rd_len_ok),
    .rd_abort    (rd_abort),
    .stop_req    (stop_req),
    .stopped     (stopped),
    .flush_abort (flush_abort)
  );

endmodule
