// Receive FIFO flush unit test

`timescale 1ps/1ps

module tb_rx_flush;

  localparam int RX_HALF = 640;
  localparam int CORE_HALF = 444;
  localparam int RESETS = 200;
  localparam int PHASE_STEPS = 24;
  localparam int WORDS = 4;
  localparam int REPORT_LIMIT = 8;

  logic         rx_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [131:0] pcs_data = '0;
  logic         pcs_lock = 1'b0;
  logic         rd_valid;
  logic         rd_ready = 1'b1;
  logic [127:0] rd_data;
  logic         rd_first;
  logic         rd_last;
  logic [4:0]   rd_bytes;
  logic [15:0]  rd_seq;
  logic         rd_seq_ok;
  logic         rd_crc_ok;
  logic         rd_len_ok;
  logic         rd_abort;
  logic         stop_req = 1'b0;
  logic         stopped;
  logic         flush_abort;

  // Start rx_clk on an odd picosecond, so that no rx edge meets a core edge
  initial begin
    #37;
    forever #RX_HALF rx_clk = ~rx_clk;
  end

  always #CORE_HALF core_clk = ~core_clk;

  rxb_rx_path dut (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .test_mode   (test_mode),
    .pcs_data    (pcs_data),
    .pcs_lock    (pcs_lock),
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

  // Synchroniser skew
  // Resolve flush_need one core cycle after the write pointer. In RTL both
  // synchronisers take an rx edge on the same core edge; in silicon either
  // may resolve a cycle later. Stage 1 of the flush_need bit is forced to
  // flush_need two core edges old, the value it would take a cycle late.
  // The force is not on the synchroniser's d, because Verilator sometimes
  // applies a force on that port an edge late.
  logic [1:0] need_late = 2'b11;

  always @(posedge core_clk) need_late <= {need_late[0], dut.u_cdc_fifo.flush_need};

  initial force dut.u_cdc_fifo.u_flush_ack_sync.stage1[1] = need_late[1];

  int errors = 0;
  int reset_index = -1;
  int skew_cycles = 0;

  // Check that flush_need_core trails flush_need by three core edges
  logic [2:0] need_copy = '1;

  always @(posedge core_clk) begin
    need_copy <= {need_copy[1:0], dut.u_cdc_fifo.flush_need};
    if (reset_index >= 0) begin
      if (dut.u_cdc_fifo.flush_need_core != need_copy[2]) begin
        $display("  error: flush_need_core %b at %0d ps, flush_need three core edges before %b",
                 dut.u_cdc_fifo.flush_need_core, $time, need_copy[2]);
        errors++;
      end
      if (need_copy[2] != need_copy[1]) skew_cycles++;
    end
  end
  int bad_reads [RESETS];
  int reads_after [RESETS];
  int bad_resets = 0;
  int reported = 0;

  // Block stream
  logic [65:0] blocks[$];
  bit          stream_on = 1'b0;
  int          next_serial = 0;
  bit [15:0]   next_seq = 16'h0100;

  function automatic logic [65:0] control_block(byte unsigned block_type, byte unsigned rest[7]);
    logic [65:0] block;
    block[1:0] = 2'b10;
    block[9:2] = block_type;
    for (int k = 1; k < 8; k++) begin
      block[2+8*k +: 8] = rest[k-1];
    end
    return block;
  endfunction

  function automatic logic [65:0] idle_block();
    byte unsigned rest[7] = '{default: 8'h00};
    return control_block(8'h1E, rest);
  endfunction

  function automatic bit [31:0] crc32(byte unsigned bytes[$]);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc = crc ^ 32'(bytes[i]);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // Queue a 64-byte frame, four FIFO words, then one idle rx cycle. Each word
  // opens with its serial number and the serial's complement.
  function automatic void push_frame();
    byte unsigned bytes[$];
    byte unsigned rest[7];
    bit [31:0] fcs;
    for (int w = 0; w < WORDS; w++) begin
      bit [31:0] serial;
      serial = 32'(next_serial + w);
      for (int k = 0; k < 4; k++) bytes.push_back(serial[8*k +: 8]);
      for (int k = 0; k < 4; k++) bytes.push_back(~serial[8*k +: 8]);
      for (int k = 8; k < (w == WORDS - 1 ? 12 : 16); k++) bytes.push_back(8'(16 * w + k));
    end
    next_serial += WORDS;
    fcs = crc32(bytes);
    for (int k = 0; k < 4; k++) bytes.push_back(fcs[8*k +: 8]);

    rest[0] = next_seq[15:8];
    rest[1] = next_seq[7:0];
    rest[2] = ~next_seq[15:8];
    rest[3] = ~next_seq[7:0];
    rest[4] = 8'h55;
    rest[5] = 8'h55;
    rest[6] = 8'hD5;
    next_seq++;
    blocks.push_back(control_block(8'h78, rest));
    for (int position = 0; position < 64; position += 8) begin
      logic [65:0] block;
      block[1:0] = 2'b01;
      for (int k = 0; k < 8; k++) block[2+8*k +: 8] = bytes[position + k];
      blocks.push_back(block);
    end
    rest = '{default: 8'h00};
    blocks.push_back(control_block(8'h87, rest));
    blocks.push_back(idle_block());
    blocks.push_back(idle_block());
  endfunction

  // Drive two blocks a cycle
  always @(posedge rx_clk) begin
    logic [65:0] block0;
    logic [65:0] block1;
    if (stream_on && blocks.size() < 2) push_frame();
    block0 = idle_block();
    block1 = idle_block();
    if (blocks.size() >= 2) begin
      block0 = blocks.pop_front();
      block1 = blocks.pop_front();
    end
    pcs_data <= {block1, block0};
    pcs_lock <= 1'b1;
  end

  // Published words
  // A word is published when the write pointer steps past its entry. A step
  // to zero while the rx side is in reset, or any other move to zero, is a
  // restart of the pointer and publishes nothing. From flush_abort on, the
  // core side may read only what follows the next restart; a pointer that
  // already stands at zero restarts with its first step.
  typedef struct {
    bit           restart;
    logic [127:0] data;
    int           serial;
  } published_t;

  published_t published[$];
  bit         awaiting_restart = 1'b0;
  logic [4:0] write_gray_seen = '0;
  logic [4:0] write_bin_seen = '0;
  int         last_serial_published = -1;
  int         last_serial_before_reset = -1;

  function automatic logic [4:0] to_gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic int serial_of(logic [127:0] data);
    if (data[63:32] != ~data[31:0]) return -1;
    return int'(data[31:0]);
  endfunction

  always @(negedge rx_clk) begin
    logic [4:0] now;
    logic [4:0] step;
    now = dut.u_cdc_fifo.write_gray;
    step = write_bin_seen + 5'd1;
    if (now != write_gray_seen) begin
      if (now == to_gray(step) && !(now == 5'd0 && !dut.u_cdc_fifo.rx_rst_n)) begin
        published_t word;
        if (awaiting_restart && write_bin_seen == 5'd0) begin
          published.delete();
          awaiting_restart = 1'b0;
        end
        word.restart = 1'b0;
        word.data = dut.u_cdc_fifo.entries[write_bin_seen[3:0]].data;
        word.serial = serial_of(word.data);
        published.push_back(word);
        if (word.serial >= 0) last_serial_published = word.serial;
        write_bin_seen = step;
      end else if (now == 5'd0) begin
        if (awaiting_restart) begin
          published.delete();
          awaiting_restart = 1'b0;
        end else begin
          published_t mark;
          mark.restart = 1'b1;
          mark.data = '0;
          mark.serial = -1;
          published.push_back(mark);
        end
        write_bin_seen = '0;
      end else begin
        $display("  error: write pointer moved from %b to %b", write_gray_seen, now);
        errors++;
        write_bin_seen = now ^ (now >> 1) ^ (now >> 2) ^ (now >> 3) ^ (now >> 4);
      end
      write_gray_seen = now;
    end
  end

  // Check every word that the core side takes
  always @(posedge core_clk) begin
    if (core_rst_n && rd_valid && rd_ready) begin
      int serial;
      string reason;
      serial = serial_of(rd_data);
      reason = "";
      if (awaiting_restart) begin
        reason = "read during the flush";
      end else if (published.size() == 0) begin
        reason = "nothing published";
      end else if (published[0].restart) begin
        reason = "write pointer restarted under the read pointer";
      end else if (published[0].data != rd_data) begin
        reason = $sformatf("next published word is serial %0d", published[0].serial);
      end
      if (reason == "") begin
        void'(published.pop_front());
        if (reset_index >= 0 && serial > last_serial_before_reset) reads_after[reset_index]++;
      end else begin
        if (reset_index >= 0) begin
          if (bad_reads[reset_index] == 0) bad_resets++;
          bad_reads[reset_index]++;
        end
        errors++;
        if (reported < REPORT_LIMIT) begin
          reported++;
          $display("  error: reset %0d: core read serial %0d (frame %0d word %0d) at %0d ps, %s",
                   reset_index, serial, serial / WORDS, serial % WORDS, $time, reason);
          $display("    last serial published before the reset %0d (frame %0d)", last_serial_before_reset,
                   last_serial_before_reset / WORDS);
        end
      end
    end
    if (core_rst_n && flush_abort) begin
      published.delete();
      awaiting_restart = 1'b1;
    end
  end

  task automatic wait_rx(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  initial begin
    $display("tb_rx_flush: reset");
    wait_rx(6);
    core_rst_n <= 1'b1;
    @(posedge rx_clk);
    #100;
    rx_rst_n = 1'b1;
    wait_rx(60);

    $display("tb_rx_flush: back-to-back 64-byte frames, %0d rx resets of 4 rx cycles", RESETS);
    $display("tb_rx_flush: flush_need resolves a core cycle after the write pointer");
    stream_on = 1'b1;
    wait_rx(40);
    for (int k = 0; k < RESETS; k++) begin

      // step the reset across the core period and the frame
      wait_rx(24 + (k * 7) % 11);
      @(posedge core_clk);
      #(2 * ((k % PHASE_STEPS) * CORE_HALF / PHASE_STEPS) + 2);
      last_serial_before_reset = last_serial_published;
      reset_index = k;
      rx_rst_n = 1'b0;
      wait_rx(4);
      #100;
      rx_rst_n = 1'b1;

      // let both sides restart
      wait_rx(40);
      if ((k + 1) % 25 == 0) begin
        $display("  %0d resets, %0d read an unpublished word", k + 1, bad_resets);
      end
    end
    wait_rx(40);
    stream_on = 1'b0;
    wait_rx(40);

    for (int k = 0; k < RESETS; k++) begin
      if (reads_after[k] == 0) begin
        $display("  error: reset %0d: no new word read before the next reset", k);
        errors++;
      end
    end
    if (skew_cycles == 0) begin
      $display("  error: flush_need never changed, the skew was not exercised");
      errors++;
    end
    $display("  %0d of %0d resets read an unpublished word", bad_resets, RESETS);
    if (errors == 0) begin
      $display("PASS: tb_rx_flush, %0d resets", RESETS);
    end else begin
      $display("FAIL: tb_rx_flush, %0d of %0d resets read an unpublished word, %0d errors", bad_resets, RESETS, errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: tb_rx_flush timed out");
    $finish;
  end

endmodule
