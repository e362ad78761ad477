// Jesi-RXB receive buffer

module jesi_rxb (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Port 0
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [131:0] pcs0_data,
  input  logic         pcs0_lock,
  output logic         tx0_ack_valid,
  output logic         tx0_ack_nack,
  output logic [15:0]  tx0_ack_seq,
  output logic [7:0]   tx0_xoff,
  output logic [7:0]   tx0_pause,

  // Port 1
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [131:0] pcs1_data,
  input  logic         pcs1_lock,
  output logic         tx1_ack_valid,
  output logic         tx1_ack_nack,
  output logic [15:0]  tx1_ack_seq,
  output logic [7:0]   tx1_xoff,
  output logic [7:0]   tx1_pause,

  // Port 2
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [131:0] pcs2_data,
  input  logic         pcs2_lock,
  output logic         tx2_ack_valid,
  output logic         tx2_ack_nack,
  output logic [15:0]  tx2_ack_seq,
  output logic [7:0]   tx2_xoff,
  output logic [7:0]   tx2_pause,

  // Port 3
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [131:0] pcs3_data,
  input  logic         pcs3_lock,
  output logic         tx3_ack_valid,
  output logic         tx3_ack_nack,
  output logic [15:0]  tx3_ack_seq,
  output logic [7:0]   tx3_xoff,
  output logic [7:0]   tx3_pause,

  // Fabric read port 0
  output logic         fab0_valid,
  input  logic         fab0_ready,
  output logic [127:0] fab0_data,
  output logic         fab0_sop,
  output logic         fab0_eop,
  output logic         fab0_err,
  output logic [4:0]   fab0_bytes,
  output logic [2:0]   fab0_prio,
  input  logic [7:0]   fab0_pri_en,

  // Fabric read port 1
  output logic         fab1_valid,
  input  logic         fab1_ready,
  output logic [127:0] fab1_data,
  output logic         fab1_sop,
  output logic         fab1_eop,
  output logic         fab1_err,
  output logic [4:0]   fab1_bytes,
  output logic [2:0]   fab1_prio,
  input  logic [7:0]   fab1_pri_en,

  // Fabric read port 2
  output logic         fab2_valid,
  input  logic         fab2_ready,
  output logic [127:0] fab2_data,
  output logic         fab2_sop,
  output logic         fab2_eop,
  output logic         fab2_err,
  output logic [4:0]   fab2_bytes,
  output logic [2:0]   fab2_prio,
  input  logic [7:0]   fab2_pri_en,

  // Fabric read port 3
  output logic         fab3_valid,
  input  logic         fab3_ready,
  output logic [127:0] fab3_data,
  output logic         fab3_sop,
  output logic         fab3_eop,
  output logic         fab3_err,
  output logic [4:0]   fab3_bytes,
  output logic [2:0]   fab3_prio,
  input  logic [7:0]   fab3_pri_en,
  // Configuration ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 15:0 are stitched by the flow, so they have no RTL connection
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]  scan_out
);

  localparam int BANK_PAIRS = 8;
  localparam int GROUPS = BANK_PAIRS / 4;
  localparam int PORTS = 2 * GROUPS;

  // Synchronise the resets
  logic core_reset_n;
  logic ring_reset_n;

  rxb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rxb_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  assign scan_out[15:0] = '0;

  // Name the partition pins
  logic [3:0]   port_clk;
  logic [3:0]   port_cell_valid;
  logic [511:0] port_cell_data;
  logic [3:0]   port_cell_start;
  logic [11:0]  port_cell_prio;
  logic [3:0]   port_cell_last;
  logic [3:0]   port_cell_err;
  logic [3:0]   port_cell_close;
  logic [27:0]  port_cell_bytes;
  logic [3:0]   port_adm_req;
  logic [3:0]   port_adm_first;
  logic [3:0]   port_adm_close;
  logic [11:0]  port_adm_prio;
  logic [63:0]  port_adm_seq;
  logic [3:0]   port_end_valid;
  logic [63:0]  port_end_seq;
  logic [7:0]   port_end_class;
  logic [3:0]   port_end_crc_ok;
  logic [3:0]   port_end_len_ok;
  logic [3:0]   port_end_abort;
  logic [3:0]   port_cnt_valid;
  logic [191:0] port_cnt_data;
  logic [3:0]   port_ctl_stopped;

  logic [3:0]   relay_cell_slot;
  logic [3:0]   relay_adm_answer;
  logic [3:0]   relay_adm_grant;
  logic [3:0]   relay_ack_valid;
  logic [3:0]   relay_ack_nack;
  logic [63:0]  relay_ack_seq;
  logic [31:0]  relay_xoff;
  logic [11:0]  relay_default_prio;
  logic [3:0]   relay_cnt_req;
  logic [19:0]  relay_cnt_sel;
  logic [3:0]   relay_ctl_stop;

  // Place the port partitions
  rxb_port u_port0 (
    .core_clk         (port_clk[0]),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk0),
    .rx_rst_n         (rx_rst_n0),
    .pcs_data         (pcs0_data),
    .pcs_lock         (pcs0_lock),
    .tx_ack_valid     (tx0_ack_valid),
    .tx_ack_nack      (tx0_ack_nack),
    .tx_ack_seq       (tx0_ack_seq),
    .tx_xoff          (tx0_xoff),
    .tx_pause         (tx0_pause),
    .cell_slot        (relay_cell_slot[0]),
    .cell_valid       (port_cell_valid[0]),
    .cell_data        (port_cell_data[0*128 +: 128]),
    .cell_start       (port_cell_start[0]),
    .cell_prio        (port_cell_prio[0*3 +: 3]),
    .cell_last        (port_cell_last[0]),
    .cell_err         (port_cell_err[0]),
    .cell_close       (port_cell_close[0]),
    .cell_bytes       (port_cell_bytes[0*7 +: 7]),
    .adm_req          (port_adm_req[0]),
    .adm_first        (port_adm_first[0]),
    .adm_close        (port_adm_close[0]),
    .adm_prio         (port_adm_prio[0*3 +: 3]),
    .adm_seq          (port_adm_seq[0*16 +: 16]),
    .adm_answer       (relay_adm_answer[0]),
    .adm_grant        (relay_adm_grant[0]),
    .llr_end_valid    (port_end_valid[0]),
    .llr_end_seq      (port_end_seq[0*16 +: 16]),
    .llr_end_class    (port_end_class[0*2 +: 2]),
    .llr_end_crc_ok   (port_end_crc_ok[0]),
    .llr_end_len_ok   (port_end_len_ok[0]),
    .llr_end_abort    (port_end_abort[0]),
    .llr_ack_valid    (relay_ack_valid[0]),
    .llr_ack_nack     (relay_ack_nack[0]),
    .llr_ack_seq      (relay_ack_seq[0*16 +: 16]),
    .xoff_state       (relay_xoff[0*8 +: 8]),
    .cfg_default_prio (relay_default_prio[0*3 +: 3]),
    .cnt_req          (relay_cnt_req[0]),
    .cnt_sel          (relay_cnt_sel[0*5 +: 5]),
    .cnt_valid        (port_cnt_valid[0]),
    .cnt_data         (port_cnt_data[0*48 +: 48]),
    .ctl_stop         (relay_ctl_stop[0]),
    .ctl_stopped      (port_ctl_stopped[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[16 +: 8]),
    .scan_out         (scan_out[16 +: 8])
  );

  rxb_port u_port1 (
    .core_clk         (port_clk[1]),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk1),
    .rx_rst_n         (rx_rst_n1),
    .pcs_data         (pcs1_data),
    .pcs_lock         (pcs1_lock),
    .tx_ack_valid     (tx1_ack_valid),
    .tx_ack_nack      (tx1_ack_nack),
    .tx_ack_seq       (tx1_ack_seq),
    .tx_xoff          (tx1_xoff),
    .tx_pause         (tx1_pause),
    .cell_slot        (relay_cell_slot[1]),
    .cell_valid       (port_cell_valid[1]),
    .cell_data        (port_cell_data[1*128 +: 128]),
    .cell_start       (port_cell_start[1]),
    .cell_prio        (port_cell_prio[1*3 +: 3]),
    .cell_last        (port_cell_last[1]),
    .cell_err         (port_cell_err[1]),
    .cell_close       (port_cell_close[1]),
    .cell_bytes       (port_cell_bytes[1*7 +: 7]),
    .adm_req          (port_adm_req[1]),
    .adm_first        (port_adm_first[1]),
    .adm_close        (port_adm_close[1]),
    .adm_prio         (port_adm_prio[1*3 +: 3]),
    .adm_seq          (port_adm_seq[1*16 +: 16]),
    .adm_answer       (relay_adm_answer[1]),
    .adm_grant        (relay_adm_grant[1]),
    .llr_end_valid    (port_end_valid[1]),
    .llr_end_seq      (port_end_seq[1*16 +: 16]),
    .llr_end_class    (port_end_class[1*2 +: 2]),
    .llr_end_crc_ok   (port_end_crc_ok[1]),
    .llr_end_len_ok   (port_end_len_ok[1]),
    .llr_end_abort    (port_end_abort[1]),
    .llr_ack_valid    (relay_ack_valid[1]),
    .llr_ack_nack     (relay_ack_nack[1]),
    .llr_ack_seq      (relay_ack_seq[1*16 +: 16]),
    .xoff_state       (relay_xoff[1*8 +: 8]),
    .cfg_default_prio (relay_default_prio[1*3 +: 3]),
    .cnt_req          (relay_cnt_req[1]),
    .cnt_sel          (relay_cnt_sel[1*5 +: 5]),
    .cnt_valid        (port_cnt_valid[1]),
    .cnt_data         (port_cnt_data[1*48 +: 48]),
    .ctl_stop         (relay_ctl_stop[1]),
    .ctl_stopped      (port_ctl_stopped[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[24 +: 8]),
    .scan_out         (scan_out[24 +: 8])
  );

  rxb_port u_port2 (
    .core_clk         (port_clk[2]),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk2),
    .rx_rst_n         (rx_rst_n2),
    .pcs_data         (pcs2_data),
    .pcs_lock         (pcs2_lock),
    .tx_ack_valid     (tx2_ack_valid),
    .tx_ack_nack      (tx2_ack_nack),
    .tx_ack_seq       (tx2_ack_seq),
    .tx_xoff          (tx2_xoff),
    .tx_pause         (tx2_pause),
    .cell_slot        (relay_cell_slot[2]),
    .cell_valid       (port_cell_valid[2]),
    .cell_data        (port_cell_data[2*128 +: 128]),
    .cell_start       (port_cell_start[2]),
    .cell_prio        (port_cell_prio[2*3 +: 3]),
    .cell_last        (port_cell_last[2]),
    .cell_err         (port_cell_err[2]),
    .cell_close       (port_cell_close[2]),
    .cell_bytes       (port_cell_bytes[2*7 +: 7]),
    .adm_req          (port_adm_req[2]),
    .adm_first        (port_adm_first[2]),
    .adm_close        (port_adm_close[2]),
    .adm_prio         (port_adm_prio[2*3 +: 3]),
    .adm_seq          (port_adm_seq[2*16 +: 16]),
    .adm_answer       (relay_adm_answer[2]),
    .adm_grant        (relay_adm_grant[2]),
    .llr_end_valid    (port_end_valid[2]),
    .llr_end_seq      (port_end_seq[2*16 +: 16]),
    .llr_end_class    (port_end_class[2*2 +: 2]),
    .llr_end_crc_ok   (port_end_crc_ok[2]),
    .llr_end_len_ok   (port_end_len_ok[2]),
    .llr_end_abort    (port_end_abort[2]),
    .llr_ack_valid    (relay_ack_valid[2]),
    .llr_ack_nack     (relay_ack_nack[2]),
    .llr_ack_seq      (relay_ack_seq[2*16 +: 16]),
    .xoff_state       (relay_xoff[2*8 +: 8]),
    .cfg_default_prio (relay_default_prio[2*3 +: 3]),
    .cnt_req          (relay_cnt_req[2]),
    .cnt_sel          (relay_cnt_sel[2*5 +: 5]),
    .cnt_valid        (port_cnt_valid[2]),
    .cnt_data         (port_cnt_data[2*48 +: 48]),
    .ctl_stop         (relay_ctl_stop[2]),
    .ctl_stopped      (port_ctl_stopped[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[32 +: 8]),
    .scan_out         (scan_out[32 +: 8])
  );

  rxb_port u_port3 (
    .core_clk         (port_clk[3]),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk3),
    .rx_rst_n         (rx_rst_n3),
    .pcs_data         (pcs3_data),
    .pcs_lock         (pcs3_lock),
    .tx_ack_valid     (tx3_ack_valid),
    .tx_ack_nack      (tx3_ack_nack),
    .tx_ack_seq       (tx3_ack_seq),
    .tx_xoff          (tx3_xoff),
    .tx_pause         (tx3_pause),
    .cell_slot        (relay_cell_slot[3]),
    .cell_valid       (port_cell_valid[3]),
    .cell_data        (port_cell_data[3*128 +: 128]),
    .cell_start       (port_cell_start[3]),
    .cell_prio        (port_cell_prio[3*3 +: 3]),
    .cell_last        (port_cell_last[3]),
    .cell_err         (port_cell_err[3]),
    .cell_close       (port_cell_close[3]),
    .cell_bytes       (port_cell_bytes[3*7 +: 7]),
    .adm_req          (port_adm_req[3]),
    .adm_first        (port_adm_first[3]),
    .adm_close        (port_adm_close[3]),
    .adm_prio         (port_adm_prio[3*3 +: 3]),
    .adm_seq          (port_adm_seq[3*16 +: 16]),
    .adm_answer       (relay_adm_answer[3]),
    .adm_grant        (relay_adm_grant[3]),
    .llr_end_valid    (port_end_valid[3]),
    .llr_end_seq      (port_end_seq[3*16 +: 16]),
    .llr_end_class    (port_end_class[3*2 +: 2]),
    .llr_end_crc_ok   (port_end_crc_ok[3]),
    .llr_end_len_ok   (port_end_len_ok[3]),
    .llr_end_abort    (port_end_abort[3]),
    .llr_ack_valid    (relay_ack_valid[3]),
    .llr_ack_nack     (relay_ack_nack[3]),
    .llr_ack_seq      (relay_ack_seq[3*16 +: 16]),
    .xoff_state       (relay_xoff[3*8 +: 8]),
    .cfg_default_prio (relay_default_prio[3*3 +: 3]),
    .cnt_req          (relay_cnt_req[3]),
    .cnt_sel          (relay_cnt_sel[3*5 +: 5]),
    .cnt_valid        (port_cnt_valid[3]),
    .cnt_data         (port_cnt_data[3*48 +: 48]),
    .ctl_stop         (relay_ctl_stop[3]),
    .ctl_stopped      (port_ctl_stopped[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[40 +: 8]),
    .scan_out         (scan_out[40 +: 8])
  );

  // Register the partition outputs next to the pins
  logic [3:0]   pin_cell_valid;
  logic [511:0] pin_cell_data;
  logic [3:0]   pin_cell_start;
  logic [11:0]  pin_cell_prio;
  logic [3:0]   pin_cell_last;
  logic [3:0]   pin_cell_err;
  logic [3:0]   pin_cell_close;
  logic [27:0]  pin_cell_bytes;
  logic [3:0]   pin_adm_req;
  logic [3:0]   pin_adm_first;
  logic [3:0]   pin_adm_close;
  logic [11:0]  pin_adm_prio;
  logic [63:0]  pin_adm_seq;
  logic [3:0]   pin_end_valid;
  logic [63:0]  pin_end_seq;
  logic [7:0]   pin_end_class;
  logic [3:0]   pin_end_crc_ok;
  logic [3:0]   pin_end_len_ok;
  logic [3:0]   pin_end_abort;
  logic [3:0]   pin_cnt_valid;
  logic [191:0] pin_cnt_data;
  logic [3:0]   pin_ctl_stopped;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pin_cell_valid <= '0;
      pin_cell_start <= '0;
      pin_adm_req <= '0;
      pin_adm_close <= '0;
      pin_end_valid <= '0;
      pin_cnt_valid <= '0;
      pin_ctl_stopped <= '0;
    end else begin
      pin_cell_valid <= port_cell_valid;
      pin_cell_start <= port_cell_start;
      pin_adm_req <= port_adm_req;
      pin_adm_close <= port_adm_close;
      pin_end_valid <= port_end_valid;
      pin_cnt_valid <= port_cnt_valid;
      pin_ctl_stopped <= port_ctl_stopped;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_cell_prio <= port_cell_prio;
    pin_cell_last <= port_cell_last;
    pin_cell_err <= port_cell_err;
    pin_cell_close <= port_cell_close;
    pin_cell_bytes <= port_cell_bytes;
    pin_adm_first <= port_adm_first;
    pin_adm_prio <= port_adm_prio;
    pin_adm_seq <= port_adm_seq;
    pin_end_seq <= port_end_seq;
    pin_end_class <= port_end_class;
    pin_end_crc_ok <= port_end_crc_ok;
    pin_end_len_ok <= port_end_len_ok;
    pin_end_abort <= port_end_abort;
    for (int p = 0; p < PORTS; p++) begin
      if (port_cell_valid[p]) begin
        pin_cell_data[p*128 +: 128] <= port_cell_data[p*128 +: 128];
      end
      if (port_cnt_valid[p]) begin
        pin_cnt_data[p*48 +: 48] <= port_cnt_data[p*48 +: 48];
      end
    end
  end

  // Count the rotation phase for the writer slots
  logic [1:0] phase;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Relay the partition inputs in the boundary strip. Writer 0 of a group
  // owns pair 0 at t = 0 and writer 1 at t = 3, and word 0 reaches pair 0
  // five cycles after cell_slot is on the partition pins.
  logic [3:0]   engine_answer;
  logic [3:0]   engine_grant;
  logic [3:0]   engine_ack_valid;
  logic [3:0]   engine_ack_nack;
  logic [63:0]  engine_ack_seq;
  logic [31:0]  engine_xoff;
  logic [11:0]  default_prio;
  logic [3:0]   counter_req;
  logic [19:0]  counter_sel;
  logic [3:0]   port_stop;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      relay_cell_slot <= '0;
      relay_adm_answer <= '0;
      relay_adm_grant <= '0;
      relay_ack_valid <= '0;
      relay_xoff <= '0;
      relay_cnt_req <= '0;
      relay_ctl_stop <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        relay_cell_slot[p] <= phase == 2'(2 - p % 2);
      end
      relay_adm_answer <= engine_answer;
      relay_adm_grant <= engine_grant;
      relay_ack_valid <= engine_ack_valid;
      relay_xoff <= engine_xoff;
      relay_cnt_req <= counter_req;
      relay_ctl_stop <= port_stop;
    end
  end

  always_ff @(posedge core_clk) begin
    relay_ack_nack <= engine_ack_nack;
    relay_ack_seq <= engine_ack_seq;
    relay_default_prio <= default_prio;
    relay_cnt_sel <= counter_sel;
  end

  // Stop and start the ports, and gate their clocks
  logic [3:0] port_enable;
  logic [3:0] gate_enable;
  logic [7:0] port_state;
  logic [3:0] port_start;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rxb_port_ctrl u_ctrl (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .enable      (port_enable[p]),
      .stopped     (pin_ctl_stopped[p]),
      .stop        (port_stop[p]),
      .gate_enable (gate_enable[p]),
      .state       (port_state[p*2 +: 2]),
      .port_start  (port_start[p])
    );

    rxb_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (gate_enable[p]),
      .test_mode (test_mode),
      .gclk      (port_clk[p])
    );
  end

  // Count cells and answer admission
  logic [3:0]   free_valid;
  logic [11:0]  free_prio;
  logic [31:0]  free_row;
  logic [8:0]   xoff_threshold;
  logic [8:0]   xon_threshold;
  logic [287:0] queue_cells;
  logic [17:0]  group_cells;
  logic [3:0]   retry_synced;
  logic [3:0]   retry_waiting;
  logic [63:0]  retry_expected;

  rxb_occupancy u_occupancy (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .adm_req        (pin_adm_req),
    .adm_first      (pin_adm_first),
    .adm_close      (pin_adm_close),
    .adm_prio       (pin_adm_prio),
    .adm_seq        (pin_adm_seq),
    .end_valid      (pin_end_valid),
    .end_seq        (pin_end_seq),
    .end_class      (pin_end_class),
    .end_crc_ok     (pin_end_crc_ok),
    .end_len_ok     (pin_end_len_ok),
    .end_abort      (pin_end_abort),
    .free_valid     (free_valid),
    .free_prio      (free_prio),
    .port_start     (port_start),
    .xoff_threshold (xoff_threshold),
    .xon_threshold  (xon_threshold),
    .adm_answer     (engine_answer),
    .adm_grant      (engine_grant),
    .ack_valid      (engine_ack_valid),
    .ack_nack       (engine_ack_nack),
    .ack_seq        (engine_ack_seq),
    .xoff           (engine_xoff),
    .queue_cells    (queue_cells),
    .group_cells    (group_cells),
    .retry_synced   (retry_synced),
    .retry_waiting  (retry_waiting),
    .retry_expected (retry_expected)
  );

  // Allocate cells and keep the queues
  logic [3:0]   write_valid;
  logic [11:0]  write_prio;
  logic [31:0]  write_next;
  logic [31:0]  write_cell;
  logic [3:0]   held_valid;
  logic [31:0]  held_cell;
  logic [7:0]   held_count;
  logic [511:0] free_map;
  logic [3:0]   head_load;
  logic [11:0]  head_prio;
  logic [31:0]  head_row;
  logic [255:0] heads;
  logic [31:0]  filled;

  rxb_alloc u_alloc (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .take       (write_valid),
    .held_valid (held_valid),
    .held_cell  (held_cell),
    .held_count (held_count),
    .free_valid (free_valid),
    .free_row   (free_row),
    .free_map   (free_map)
  );

  rxb_queue u_queue (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .write_valid (write_valid),
    .write_prio  (write_prio),
    .write_next  (write_next),
    .write_cell  (write_cell),
    .head_load   (head_load),
    .head_prio   (head_prio),
    .head_row    (head_row),
    .heads       (heads),
    .filled      (filled)
  );

  // Build the buffer groups and their bank-pair gates
  logic [BANK_PAIRS-1:0] pair_enable;
  logic [BANK_PAIRS-1:0] pair_clk;
  logic [31:0]           read_row;
  logic [15:0]           read_mask;
  logic [3:0]            link_valid;
  logic [31:0]           link_row;
  logic [511:0]          read_data;
  logic [63:0]           link_data;

  for (genvar k = 0; k < BANK_PAIRS; k++) begin : g_pair
    rxb_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (pair_enable[k]),
      .test_mode (test_mode),
      .gclk      (pair_clk[k])
    );
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    rxb_group #(
      .GROUP (g)
    ) u_group (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .pair_clk    (pair_clk[g*4 +: 4]),
      .pair_enable (pair_enable[g*4 +: 4]),
      .cell_valid  (pin_cell_valid[g*2 +: 2]),
      .cell_data   (pin_cell_data[g*256 +: 256]),
      .cell_start  (pin_cell_start[g*2 +: 2]),
      .cell_prio   (pin_cell_prio[g*6 +: 6]),
      .cell_last   (pin_cell_last[g*2 +: 2]),
      .cell_err    (pin_cell_err[g*2 +: 2]),
      .cell_close  (pin_cell_close[g*2 +: 2]),
      .cell_bytes  (pin_cell_bytes[g*14 +: 14]),
      .write_valid (write_valid[g*2 +: 2]),
      .write_prio  (write_prio[g*6 +: 6]),
      .write_next  (write_next[g*16 +: 16]),
      .write_cell  (write_cell[g*16 +: 16]),
      .held_valid  (held_valid[g*2 +: 2]),
      .held_cell   (held_cell[g*16 +: 16]),
      .read_row    (read_row[g*16 +: 16]),
      .read_mask   (read_mask[g*8 +: 8]),
      .link_valid  (link_valid[g*2 +: 2]),
      .link_row    (link_row[g*16 +: 16]),
      .read_data   (read_data[g*256 +: 256]),
      .link_data   (link_data[g*32 +: 32])
    );
  end

  // Read the queues out to the fabric
  logic [3:0]   fab_ready;
  logic [31:0]  fab_pri_en;
  logic [3:0]   fab_valid;
  logic [511:0] fab_data;
  logic [3:0]   fab_sop;
  logic [3:0]   fab_eop;
  logic [3:0]   fab_err;
  logic [19:0]  fab_bytes;
  logic [11:0]  fab_prio;
  logic [3:0]   parity_error;

  assign fab_ready[0] = fab0_ready;
  assign fab_pri_en[0*8 +: 8] = fab0_pri_en;
  assign fab0_valid = fab_valid[0];
  assign fab0_data = fab_data[0*128 +: 128];
  assign fab0_sop = fab_sop[0];
  assign fab0_eop = fab_eop[0];
  assign fab0_err = fab_err[0];
  assign fab0_bytes = fab_bytes[0*5 +: 5];
  assign fab0_prio = fab_prio[0*3 +: 3];

  assign fab_ready[1] = fab1_ready;
  assign fab_pri_en[1*8 +: 8] = fab1_pri_en;
  assign fab1_valid = fab_valid[1];
  assign fab1_data = fab_data[1*128 +: 128];
  assign fab1_sop = fab_sop[1];
  assign fab1_eop = fab_eop[1];
  assign fab1_err = fab_err[1];
  assign fab1_bytes = fab_bytes[1*5 +: 5];
  assign fab1_prio = fab_prio[1*3 +: 3];

  assign fab_ready[2] = fab2_ready;
  assign fab_pri_en[2*8 +: 8] = fab2_pri_en;
  assign fab2_valid = fab_valid[2];
  assign fab2_data = fab_data[2*128 +: 128];
  assign fab2_sop = fab_sop[2];
  assign fab2_eop = fab_eop[2];
  assign fab2_err = fab_err[2];
  assign fab2_bytes = fab_bytes[2*5 +: 5];
  assign fab2_prio = fab_prio[2*3 +: 3];

  assign fab_ready[3] = fab3_ready;
  assign fab_pri_en[3*8 +: 8] = fab3_pri_en;
  assign fab3_valid = fab_valid[3];
  assign fab3_data = fab_data[3*128 +: 128];
  assign fab3_sop = fab_sop[3];
  assign fab3_eop = fab_eop[3];
  assign fab3_err = fab_err[3];
  assign fab3_bytes = fab_bytes[3*5 +: 5];
  assign fab3_prio = fab_prio[3*3 +: 3];

  for (genvar q = 0; q < PORTS; q++) begin : g_reader
    rxb_reader #(
      .PORT (q)
    ) u_reader (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .heads        (heads[q*64 +: 64]),
      .filled       (filled[q*8 +: 8]),
      .head_load    (head_load[q]),
      .head_prio    (head_prio[q*3 +: 3]),
      .head_row     (head_row[q*8 +: 8]),
      .read_row     (read_row[q*8 +: 8]),
      .read_mask    (read_mask[q*4 +: 4]),
      .link_valid   (link_valid[q]),
      .link_row     (link_row[q*8 +: 8]),
      .read_data    (read_data[q*128 +: 128]),
      .link_data    (link_data[(q/2)*32 +: 32]),
      .free_valid   (free_valid[q]),
      .free_prio    (free_prio[q*3 +: 3]),
      .free_row     (free_row[q*8 +: 8]),
      .parity_error (parity_error[q]),
      .fab_pri_en   (fab_pri_en[q*8 +: 8]),
      .fab_ready    (fab_ready[q]),
      .fab_valid    (fab_valid[q]),
      .fab_data     (fab_data[q*128 +: 128]),
      .fab_sop      (fab_sop[q]),
      .fab_eop      (fab_eop[q]),
      .fab_err      (fab_err[q]),
      .fab_bytes    (fab_bytes[q*5 +: 5]),
      .fab_prio     (fab_prio[q*3 +: 3])
    );
  end

  // Connect the configuration ring and registers
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        parity_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      parity_seen <= 1'b0;
    end else begin
      parity_seen <= |parity_error;
    end
  end

  rxb_ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (reg_req),
    .write          (reg_write),
    .addr           (reg_addr),
    .wdata          (reg_wdata),
    .ack            (reg_ack),
    .rdata          (reg_rdata),
    .core_rst_n     (core_reset_n)
  );

  rxb_regs u_regs (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .req            (reg_req),
    .write          (reg_write),
    .addr           (reg_addr),
    .wdata          (reg_wdata),
    .ack            (reg_ack),
    .rdata          (reg_rdata),
    .port_enable    (port_enable),
    .xoff_threshold (xoff_threshold),
    .xon_threshold  (xon_threshold),
    .default_prio   (default_prio),
    .port_state     (port_state),
    .queue_cells    (queue_cells),
    .group_cells    (group_cells),
    .retry_synced   (retry_synced),
    .retry_waiting  (retry_waiting),
    .retry_expected (retry_expected),
    .parity_error   (parity_seen),
    .cnt_req        (counter_req),
    .cnt_sel        (counter_sel),
    .cnt_valid      (pin_cnt_valid),
    .cnt_data       (pin_cnt_data)
  );

  // Check the used count of each group against its bitmap. Cells that the
  // engine has charged and the partition has not yet handed over are owed.
  // The check skips the cycle after a request, when the engine has counted a
  // cell that its answer does not yet show, and the cycle after a free, which
  // the allocator registers before it reaches the bitmap.
  logic [3:0] request_first;
  logic [3:0] request_close;
  logic [3:0] frame_stored;
  logic [3:0] frame_refused;
  logic [3:0] owed [PORTS];
  logic [3:0] requested;
  logic [3:0] freed;

  always_ff @(posedge core_clk) begin
    request_first <= pin_adm_first;
    request_close <= pin_adm_close;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_stored <= '0;
      frame_refused <= '0;
      requested <= '0;
      freed <= '0;
      for (int p = 0; p < PORTS; p++) begin
        owed[p] <= '0;
      end
    end else begin
      requested <= pin_adm_req | pin_adm_close;
      freed <= free_valid;
      for (int p = 0; p < PORTS; p++) begin
        logic charged;
        logic refused;

        charged = 1'b0;
        refused = engine_answer[p] & ~engine_grant[p];
        if (engine_answer[p] && !request_close[p]) begin
          charged = engine_grant[p] | (~request_first[p] & frame_stored[p] & ~frame_refused[p]);
          if (request_first[p]) begin
            frame_stored[p] <= engine_grant[p];
            frame_refused[p] <= refused;
          end else begin
            frame_stored[p] <= frame_stored[p] | engine_grant[p];
            frame_refused[p] <= frame_refused[p] | refused;
          end
        end else if (engine_answer[p]) begin
          charged = 1'b1;
        end
        owed[p] <= owed[p] + 4'(charged) - 4'(pin_cell_valid[p] & pin_cell_start[p]);
      end
    end
  end

  function automatic logic [8:0] count_ones(input logic [255:0] bits);
    count_ones = '0;
    for (int b = 0; b < 256; b++) begin
      count_ones = count_ones + 9'(bits[b]);
    end
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [8:0] data_cells;
        logic [8:0] owed_cells;

        data_cells = 9'd256 - count_ones(free_map[g*256 +: 256]) - 9'd16
                     - 9'(held_count[g*4 +: 2]) - 9'(held_count[g*4+2 +: 2]);
        owed_cells = 9'(owed[2*g]) + 9'(owed[2*g+1]);
        if (requested[2*g +: 2] == 2'b00 && freed[2*g +: 2] == 2'b00) begin
          assert (group_cells[g*9 +: 9] == data_cells + owed_cells);
        end
      end
    end
  end

endmodule
