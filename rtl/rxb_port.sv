// Port partition

module rxb_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,

  input  logic [131:0] pcs_data,
  input  logic         pcs_lock,

  output logic         tx_ack_valid,
  output logic         tx_ack_nack,
  output logic [15:0]  tx_ack_seq,
  output logic [7:0]   tx_xoff,
  output logic [7:0]   tx_pause,

  input  logic         cell_slot,
  output logic         cell_valid,
  output logic [127:0] cell_data,
  output logic         cell_start,
  output logic [2:0]   cell_prio,
  output logic         cell_last,
  output logic         cell_err,
  output logic         cell_close,
  output logic [6:0]   cell_bytes,

  output logic         adm_req,
  output logic         adm_first,
  output logic         adm_close,
  output logic [2:0]   adm_prio,
  output logic [15:0]  adm_seq,
  input  logic         adm_answer,
  input  logic         adm_grant,

  output logic         llr_end_valid,
  output logic [15:0]  llr_end_seq,
  output logic [1:0]   llr_end_class,
  output logic         llr_end_crc_ok,
  output logic         llr_end_len_ok,
  output logic         llr_end_abort,

  input  logic         llr_ack_valid,
  input  logic         llr_ack_nack,
  input  logic [15:0]  llr_ack_seq,

  input  logic [7:0]   xoff_state,
  input  logic [2:0]   cfg_default_prio,

  input  logic         cnt_req,
  input  logic [4:0]   cnt_sel,
  output logic         cnt_valid,
  output logic [47:0]  cnt_data,

  input  logic         ctl_stop,
  output logic         ctl_stopped,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam logic [1:0] PORT_RUN = 2'd0;
  localparam logic [1:0] PORT_STOPPING = 2'd1;
  localparam logic [1:0] PORT_STOPPED = 2'd2;
  localparam int STOP_TIMEOUT = 256;
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  logic         rst_n;

  // registered inputs
  logic         slot;
  logic         answer;
  logic         grant;
  logic [2:0]   default_prio;
  logic         read_req;
  logic [4:0]   read_sel;
  logic         stop;

  // FIFO read side
  logic         rd_valid;
  logic         rd_ready;
  logic [127:0] rd_data;
  logic         rd_first;
  logic         rd_last;
  logic [4:0]   rd_bytes;
  logic [15:0]  rd_seq;
  logic         rd_seq_ok;
  logic         rd_crc_ok;
  logic         rd_len_ok;
  logic         rd_abort;
  logic         stop_req;
  logic         rx_stopped;
  logic         flush_abort;

  // unit links
  logic         frame_take;
  logic         first_control;
  logic [2:0]   first_prio;
  logic [1:0]   first_class;
  logic         first_report;
  logic         pause_load;
  logic [7:0]   pause_mask;
  logic [127:0] pause_time;
  logic [7:0]   pause;
  logic         count_good;
  logic         count_errored;
  logic         count_dropped;
  logic [2:0]   count_prio;
  logic [13:0]  count_length;
  logic         idle;

  // stop control
  logic [1:0]   port_state;
  logic [1:0]   port_state_next;
  logic [8:0]   stop_timer;
  logic [3:0]   drain;
  logic         cut;
  logic         rx_armed;
  logic         rx_done;
  logic         timed_out;
  logic         restart;
  logic         stopped_next;

  // The flow stitches the scan chains.
  assign scan_out = 8'd0;

  rxb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // ---------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      answer <= 1'b0;
      grant <= 1'b0;
      default_prio <= 3'd0;
      read_req <= 1'b0;
      read_sel <= 5'd0;
      stop <= 1'b0;
    end else begin
      slot <= cell_slot;
      answer <= adm_answer;
      grant <= adm_grant;
      default_prio <= cfg_default_prio;
      read_req <= cnt_req;
      read_sel <= cnt_sel;
      stop <= ctl_stop;
    end
  end

  // The retry message and XOFF pass through one flop each, held idle when stopped.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tx_ack_valid <= 1'b0;
      tx_ack_nack <= 1'b0;
      tx_ack_seq <= 16'd0;
      tx_xoff <= 8'd0;
      tx_pause <= 8'd0;
      ctl_stopped <= 1'b0;
    end else begin
      tx_ack_valid <= llr_ack_valid && !stopped_next;
      tx_ack_nack <= llr_ack_nack;
      tx_ack_seq <= llr_ack_seq;
      tx_xoff <= stopped_next ? 8'd0 : xoff_state;
      tx_pause <= stopped_next ? 8'd0 : pause;
      ctl_stopped <= stopped_next;
    end
  end

  // ---------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------

  rxb_rx_path u_rx_path (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .test_mode   (test_mode),
    .pcs_data    (pcs_data),
    .pcs_lock    (pcs_lock),
    .core_clk    (core_clk),
    .core_rst_n  (rst_n),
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
    .stopped     (rx_stopped),
    .flush_abort (flush_abort)
  );

  rxb_classify u_classify (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .take         (frame_take),
    .data         (rd_data),
    .first        (rd_first),
    .last         (rd_last),
    .bytes        (rd_bytes),
    .crc_ok       (rd_crc_ok),
    .len_ok       (rd_len_ok),
    .abort        (rd_abort),
    .default_prio (default_prio),
    .control      (first_control),
    .prio         (first_prio),
    .pause_load   (pause_load),
    .pause_mask   (pause_mask),
    .pause_time   (pause_time)
  );

  rxb_seq_check u_seq_check (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .check       (frame_take && rd_first && !first_control),
    .seq         (rd_seq),
    .seq_ok      (rd_seq_ok),
    .nack_valid  (tx_ack_valid && tx_ack_nack),
    .nack_seq    (tx_ack_seq),
    .frame_class (first_class),
    .report      (first_report)
  );

  rxb_pause_timers u_pause_timers (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .clear     (port_state == PORT_STOPPED),
    .load      (pause_load),
    .load_mask (pause_mask),
    .load_time (pause_time),
    .pause     (pause)
  );

  rxb_cell_stage u_cell_stage (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_first      (rd_first),
    .rd_last       (rd_last),
    .rd_bytes      (rd_bytes),
    .rd_seq        (rd_seq),
    .rd_crc_ok     (rd_crc_ok),
    .rd_len_ok     (rd_len_ok),
    .rd_abort      (rd_abort),
    .flush_abort   (flush_abort),
    .frame_take    (frame_take),
    .first_control (first_control),
    .first_prio    (first_prio),
    .first_class   (first_class),
    .first_report  (first_report),
    .cut           (cut),
    .idle          (idle),
    .slot          (slot),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data),
    .cell_start    (cell_start),
    .cell_prio     (cell_prio),
    .cell_last     (cell_last),
    .cell_err      (cell_err),
    .cell_close    (cell_close),
    .cell_bytes    (cell_bytes),
    .adm_req       (adm_req),
    .adm_first     (adm_first),
    .adm_close     (adm_close),
    .adm_prio      (adm_prio),
    .adm_seq       (adm_seq),
    .adm_answer    (answer),
    .adm_grant     (grant),
    .end_valid     (llr_end_valid),
    .end_seq       (llr_end_seq),
    .end_class     (llr_end_class),
    .end_crc_ok    (llr_end_crc_ok),
    .end_len_ok    (llr_end_len_ok),
    .end_abort     (llr_end_abort),
    .count_good    (count_good),
    .count_errored (count_errored),
    .count_dropped (count_dropped),
    .count_prio    (count_prio),
    .count_length  (count_length)
  );

  rxb_counters u_counters (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .count_good    (count_good),
    .count_errored (count_errored),
    .count_dropped (count_dropped),
    .count_prio    (count_prio),
    .count_length  (count_length),
    .read_req      (read_req),
    .read_sel      (read_sel),
    .read_enable   (!stopped_next),
    .read_valid    (cnt_valid),
    .read_data     (cnt_data)
  );

  // ---------------------------------------------------------------------
  // Stop and start
  // ---------------------------------------------------------------------

  // A stopped flag seen before the stop was asked for is stale.
  assign rx_done = rx_stopped && rx_armed && !rd_valid;
  assign timed_out = stop_timer == STOP_TIMEOUT[8:0];
  assign restart = port_state == PORT_STOPPED && !stop;

  always_comb begin
    port_state_next = port_state;
    case (port_state)
      PORT_RUN: begin
        if (stop) begin
          port_state_next = PORT_STOPPING;
        end
      end
      PORT_STOPPING: begin
        if (drain == DRAIN_CYCLES) begin
          port_state_next = PORT_STOPPED;
        end
      end
      default: begin
        if (!stop) begin
          port_state_next = PORT_RUN;
        end
      end
    endcase
  end

  assign stopped_next = port_state_next == PORT_STOPPED;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_state <= PORT_RUN;
      stop_req <= 1'b0;
    end else begin
      port_state <= port_state_next;
      stop_req <= port_state_next != PORT_RUN;
    end
  end

  // Cut the open frame once the rx side has stopped, or after the timeout if
  // its clock has stopped. Reading stays off until the port restarts.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stop_timer <= 9'd0;
      cut <= 1'b0;
    end else if (port_state == PORT_RUN) begin
      stop_timer <= 9'd0;
      cut <= 1'b0;
    end else begin
      if (!timed_out) begin
        stop_timer <= stop_timer + 9'd1;
      end
      if (rx_done || timed_out) begin
        cut <= 1'b1;
      end
    end
  end

  // Wait for the last frame's message to leave before going idle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain <= 4'd0;
    end else if (port_state == PORT_STOPPING && cut && idle) begin
      drain <= drain + 4'd1;
    end else begin
      drain <= 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rx_armed <= 1'b0;
    end else if (restart) begin
      rx_armed <= 1'b0;
    end else if (port_state == PORT_RUN && !rx_stopped) begin
      rx_armed <= 1'b1;
    end
  end

endmodule
