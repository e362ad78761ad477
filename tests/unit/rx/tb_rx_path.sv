// Receive path unit test

`timescale 1ps/1ps

module tb_rx_path;

  localparam int RX_HALF = 640;
  localparam int CORE_HALF = 444;

  typedef enum int {
    EXACT,
    CUT,
    MAYBE,
    NONE
  } check_t;

  typedef enum int {
    END_TERM,
    END_IDLE,
    END_ORDERED_SET,
    END_BAD_HEADER,
    END_START,
    END_LOCK
  } end_t;

  class Frame;
    byte unsigned bytes[$];
    bit           terminated;
    bit           crc_good;
    bit [15:0]    seq;
    bit           seq_ok;
    check_t       check;
  endclass

  logic         rx_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         rx_clk_run = 1'b1;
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

  always #RX_HALF rx_clk = rx_clk_run ? ~rx_clk : rx_clk;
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

  int errors = 0;
  int frames_checked = 0;
  int flush_pulses = 0;
  bit [15:0] next_seq = 16'h1000;
  int ready_percent = 100;

  // Block stream
  logic [65:0] blocks[$];
  bit          locks[$];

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

  function automatic void push_block(logic [65:0] block, bit lock = 1'b1);
    blocks.push_back(block);
    locks.push_back(lock);
  endfunction

  function automatic void pad_even();
    if (blocks.size() % 2 != 0) begin
      push_block(idle_block());
    end
  endfunction

  // Drive two blocks a cycle
  always @(posedge rx_clk) begin
    logic [65:0] block0;
    logic [65:0] block1;
    bit          lock0;
    bit          lock1;
    block0 = idle_block();
    block1 = idle_block();
    lock0 = 1'b1;
    lock1 = 1'b1;
    if (blocks.size() >= 2) begin
      block0 = blocks.pop_front();
      lock0 = locks.pop_front();
      block1 = blocks.pop_front();
      lock1 = locks.pop_front();
    end
    pcs_data <= {block1, block0};
    pcs_lock <= lock0 && lock1;
  end

  // Reference CRC-32
  function automatic bit [31:0] crc32(byte unsigned bytes[$], int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ 32'(bytes[i]);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  Frame expected[$];

  // Build a frame of length bytes including its FCS
  function automatic Frame make_frame(int length, bit crc_good = 1'b1, bit seq_ok = 1'b1);
    Frame frame = new();
    bit [31:0] fcs;
    for (int i = 0; i < length - 4; i++) begin
      frame.bytes.push_back(8'($urandom));
    end
    if (length >= 4) begin
      fcs = crc32(frame.bytes, length - 4);
      if (!crc_good) begin
        fcs = fcs ^ 32'h0000_0100;
      end
      for (int i = 0; i < 4; i++) begin
        frame.bytes.push_back(fcs[8*i +: 8]);
      end
    end else begin
      for (int i = 0; i < length; i++) begin
        frame.bytes.push_back(8'($urandom));
      end
    end
    frame.crc_good = crc_good && length > 4;
    frame.seq = next_seq;
    frame.seq_ok = seq_ok;
    frame.terminated = 1'b1;
    frame.check = EXACT;
    next_seq = next_seq + 16'd1;
    return frame;
  endfunction

  // Queue the blocks of a frame, cut after cut_at bytes unless it ends by a terminate
  function automatic void send_frame(Frame frame, int lane, end_t ending = END_TERM, int cut_at = 0);
    byte unsigned rest[7];
    byte unsigned term_types[8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    int count;
    int position;
    if (blocks.size() % 2 != lane) begin
      push_block(idle_block());
    end
    rest[0] = frame.seq[15:8];
    rest[1] = frame.seq[7:0];
    rest[2] = frame.seq_ok ? ~frame.seq[15:8] : frame.seq[15:8];
    rest[3] = ~frame.seq[7:0];
    rest[4] = 8'h55;
    rest[5] = 8'h55;
    rest[6] = 8'hD5;
    push_block(control_block(8'h78, rest));
    count = ending == END_TERM ? frame.bytes.size() : cut_at;
    position = 0;
    while (count - position >= 8) begin
      logic [65:0] block;
      block[1:0] = 2'b01;
      for (int k = 0; k < 8; k++) begin
        block[2+8*k +: 8] = frame.bytes[position + k];
      end
      push_block(block);
      position += 8;
    end
    if (ending == END_TERM) begin
      rest = '{default: 8'h00};
      for (int k = 0; k < count - position; k++) begin
        rest[k] = frame.bytes[position + k];
      end
      push_block(control_block(term_types[count - position], rest));
    end else begin
      rest = '{default: 8'h00};
      case (ending)
        END_IDLE: push_block(idle_block());
        END_ORDERED_SET: push_block(control_block(8'h4B, rest));
        END_BAD_HEADER: push_block({64'h0, 2'b11});
        END_LOCK: begin
          pad_even();
          push_block(idle_block(), 1'b0);
          push_block(idle_block(), 1'b0);
        end
        default: ;
      endcase
      frame.terminated = 1'b0;
    end
    if (frame.check == NONE || (!frame.terminated && cut_at == 0)) begin
      return;
    end
    expected.push_back(frame);
  endfunction

  // Collect words into frames and compare
  byte unsigned got_bytes[$];
  int           got_words;
  bit           got_open;
  bit [15:0]    got_seq;
  bit           got_seq_ok;

  function automatic void finish_frame(bit last, logic [4:0] bytes, bit crc_ok, bit len_ok, bit abort);
    Frame frame;
    int length;
    int stored;
    bit cut;
    cut = !last || abort;
    while (expected.size() > 0 && expected[0].check == MAYBE && expected[0].seq != got_seq) begin
      void'(expected.pop_front());
    end
    if (expected.size() == 0) begin
      $display("  error: frame %h received, none expected", got_seq);
      errors++;
      return;
    end
    frame = expected.pop_front();
    frames_checked++;
    length = frame.bytes.size();
    if (frame.seq != got_seq || frame.seq_ok != got_seq_ok) begin
      $display("  error: frame %h received with seq %h ok %0d", frame.seq, got_seq, got_seq_ok);
      errors++;
      return;
    end
    if (frame.check == EXACT && frame.terminated) begin
      if (cut) begin
        $display("  error: frame %h of %0d bytes ended by an abort", frame.seq, length);
        errors++;
        return;
      end
      if (length <= 4) begin
        stored = 1;
      end else if (length > 9216) begin
        stored = 9216;
      end else begin
        stored = length - 4;
      end
      if (got_bytes.size() != stored) begin
        $display("  error: frame %h of %0d bytes stored %0d bytes, expected %0d", frame.seq, length, got_bytes.size(), stored);
        errors++;
      end
      if (length > 9216 && bytes != 5'd0) begin
        $display("  error: frame %h of %0d bytes has no end marker", frame.seq, length);
        errors++;
      end
      if (length > 4) begin
        for (int i = 0; i < got_bytes.size() && i < stored; i++) begin
          if (got_bytes[i] != frame.bytes[i]) begin
            $display("  error: frame %h byte %0d is %h, expected %h", frame.seq, i, got_bytes[i], frame.bytes[i]);
            errors++;
            break;
          end
        end
      end
      if (crc_ok != frame.crc_good) begin
        $display("  error: frame %h of %0d bytes crc_ok %0d", frame.seq, length, crc_ok);
        errors++;
      end
      if (len_ok != (length >= 64 && length <= 9216)) begin
        $display("  error: frame %h of %0d bytes len_ok %0d", frame.seq, length, len_ok);
        errors++;
      end
    end else begin
      if (!cut) begin
        $display("  error: frame %h should end as an abort", frame.seq);
        errors++;
      end
      for (int i = 0; i < got_bytes.size() && i < frame.bytes.size() && got_words > 1; i++) begin
        if (got_bytes[i] != frame.bytes[i]) begin
          $display("  error: cut frame %h byte %0d differs", frame.seq, i);
          errors++;
          break;
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      got_open = 1'b0;
    end else begin
      if (flush_abort) begin
        flush_pulses++;
        if (got_open) begin
          finish_frame(1'b0, 5'd0, 1'b0, 1'b0, 1'b1);
          got_open = 1'b0;
        end
      end
      if (rd_valid && rd_ready) begin
        if (rd_first) begin
          if (got_open) begin
            $display("  error: first word inside frame %h", got_seq);
            errors++;
          end
          got_bytes.delete();
          got_words = 0;
          got_open = 1'b1;
          got_seq = rd_seq;
          got_seq_ok = rd_seq_ok;
        end
        if (!got_open) begin
          $display("  error: word outside a frame");
          errors++;
        end else begin
          got_words++;
          if (!rd_last && rd_bytes != 5'd16) begin
            $display("  error: frame %h word %0d has %0d bytes", got_seq, got_words, rd_bytes);
            errors++;
          end
          for (int i = 0; i < int'(rd_bytes); i++) begin
            got_bytes.push_back(rd_data[8*i +: 8]);
          end
          if (rd_last) begin
            finish_frame(1'b1, rd_bytes, rd_crc_ok, rd_len_ok, rd_abort);
            got_open = 1'b0;
          end
        end
      end
      rd_ready <= ($urandom % 100) < ready_percent;
    end
  end

  // Watch the word queue in the CRC unit
  always @(posedge rx_clk) begin
    if (dut.u_crc32.next_valid && dut.u_crc32.push_held && dut.u_crc32.push_new) begin
      $display("  error: word queue overflow");
      errors++;
    end
  end

  task automatic wait_rx(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain();
    pad_even();
    while (blocks.size() > 0) begin
      @(posedge rx_clk);
    end
    wait_rx(40);
  endtask

  task automatic expect_all_received(string phase);
    while (expected.size() > 0 && expected[0].check == MAYBE) begin
      void'(expected.pop_front());
    end
    if (expected.size() != 0) begin
      $display("  error: %s left %0d frames unreceived, first %h", phase, expected.size(), expected[0].seq);
      errors += expected.size();
      expected.delete();
    end
    $display("  %s done, %0d frames checked, %0d errors", phase, frames_checked, errors);
  endtask

  // Release the rx reset pin just after an edge, then return at e3
  task automatic release_rx_reset();
    @(posedge rx_clk);
    #100;
    rx_rst_n = 1'b1;
    wait_rx(3);
  endtask

  // Time from leaving reset until both sides run again
  task automatic measure_restart(string what);
    longint start;
    longint limit;
    start = $time;
    limit = 16 * 2 * RX_HALF + 16 * 2 * CORE_HALF;
    while (dut.flush || dut.u_cdc_fifo.read_state != 0) begin
      @(posedge core_clk);
      if ($time - start > 4 * limit) begin
        break;
      end
    end
    $display("  %s: both sides run %0d ps after leaving reset, limit %0d ps", what, $time - start, limit);
    if ($time - start > limit) begin
      $display("  error: restart after %s too slow", what);
      errors++;
    end
  endtask

  int latency_start;
  int latency_end;
  int rx_cycle = 0;
  always @(posedge rx_clk) rx_cycle++;

  initial begin
    Frame frame;
    int lengths[] = '{1, 4, 5, 6, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 36, 37, 63, 64, 65, 68, 69, 100, 1518, 9216, 9217, 9220, 9233};
    int lane;

    $display("tb_rx_path: reset");
    wait_rx(6);
    core_rst_n <= 1'b1;
    release_rx_reset();
    measure_restart("first reset");
    wait_rx(10);

    $display("tb_rx_path: lengths in both lanes, all terminate types, CRC good and bad");
    lane = 0;
    foreach (lengths[i]) begin
      for (int variant = 0; variant < 4; variant++) begin
        frame = make_frame(lengths[i], variant != 2, variant != 3);
        send_frame(frame, lane);
        lane = (lane + 1 + variant) % 2;
        if (variant == 1) begin
          push_block(idle_block());
        end
      end
    end
    drain();
    expect_all_received("lengths");

    $display("tb_rx_path: back-to-back short frames with random ready");
    ready_percent = 85;
    for (int i = 0; i < 400; i++) begin
      frame = make_frame(1 + ($urandom % 90), ($urandom % 4) != 0);
      send_frame(frame, blocks.size() % 2);
    end
    drain();
    ready_percent = 100;
    expect_all_received("back-to-back");

    $display("tb_rx_path: aborts");
    for (int i = 0; i < 120; i++) begin
      end_t ending;
      int cut_at;
      ending = end_t'(1 + (i % 5));
      cut_at = 8 * ($urandom % 12);
      frame = make_frame(200);
      frame.check = CUT;
      send_frame(frame, i % 2, ending, cut_at);
      if (ending == END_START) begin
        continue;
      end
      frame = make_frame(70);
      send_frame(frame, (i / 2) % 2);
    end
    frame = make_frame(64);
    send_frame(frame, 0);
    drain();
    expect_all_received("aborts");

    $display("tb_rx_path: last block to FIFO write");
    frame = make_frame(64);
    send_frame(frame, 1);
    pad_even();
    latency_start = rx_cycle + blocks.size() / 2;
    while (!(dut.u_cdc_fifo.write_word && dut.wr_last)) begin
      @(posedge rx_clk);
    end
    latency_end = rx_cycle;
    $display("  last block to FIFO write: %0d rx cycles", latency_end - latency_start);
    if (latency_end - latency_start > 7) begin
      $display("  error: latency above 7 rx cycles");
      errors++;
    end
    drain();
    expect_all_received("latency");

    $display("tb_rx_path: FIFO full");
    ready_percent = 0;
    frame = make_frame(640);
    frame.check = CUT;
    send_frame(frame, 0);
    drain();
    frame = make_frame(100);
    frame.check = NONE;
    send_frame(frame, 1);
    drain();
    ready_percent = 100;
    wait_core(60);
    frame = make_frame(300);
    send_frame(frame, 0);
    drain();
    expect_all_received("FIFO full");

    $display("tb_rx_path: rx reset in mid-frame");
    frame = make_frame(3000);
    frame.check = MAYBE;
    send_frame(frame, 0);
    pad_even();
    wait_rx(60);
    flush_pulses = 0;
    rx_rst_n <= 1'b0;
    wait_rx(6);
    blocks.delete();
    locks.delete();
    release_rx_reset();
    fork
      measure_restart("rx reset");
    join_none
    repeat (16) @(posedge rx_clk);
    repeat (16) @(posedge core_clk);
    @(posedge rx_clk);
    frame = make_frame(200);
    send_frame(frame, 0);
    drain();
    if (flush_pulses != 1) begin
      $display("  error: %0d flush_abort pulses, expected 1", flush_pulses);
      errors++;
    end
    expect_all_received("rx reset");

    $display("tb_rx_path: core reset in mid-frame");
    frame = make_frame(3000);
    frame.check = MAYBE;
    send_frame(frame, 1);
    pad_even();
    wait_rx(60);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    wait_core(6);
    core_rst_n <= 1'b1;
    fork
      measure_restart("core reset");
    join_none
    expected.delete();
    blocks.delete();
    locks.delete();
    repeat (16) @(posedge rx_clk);
    repeat (16) @(posedge core_clk);
    @(posedge rx_clk);
    frame = make_frame(200);
    send_frame(frame, 1);
    drain();
    expect_all_received("core reset");

    $display("tb_rx_path: stop at idle and in mid-frame");
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        frame = make_frame(3000);
        frame.check = MAYBE;
        send_frame(frame, 0);
        pad_even();
        wait_rx(50);
      end
      flush_pulses = 0;
      @(posedge core_clk);
      stop_req <= 1'b1;
      for (int i = 0; i < 40 && !stopped; i++) begin
        @(posedge core_clk);
      end
      if (!stopped) begin
        $display("  error: no stopped answer in pass %0d", pass);
        errors++;
      end
      if (flush_pulses != 1) begin
        $display("  error: %0d flush_abort pulses", flush_pulses);
        errors++;
      end
      blocks.delete();
      locks.delete();
      frame = make_frame(100);
      frame.check = NONE;
      send_frame(frame, 0);
      drain();
      if (rd_valid || !stopped) begin
        $display("  error: traffic while stopped");
        errors++;
      end
      stop_req <= 1'b0;
      wait_core(20);
      if (stopped) begin
        $display("  error: stopped still high after the restart");
        errors++;
      end
      frame = make_frame(100);
      send_frame(frame, 1);
      drain();
      expect_all_received($sformatf("stop pass %0d", pass));
    end

    $display("tb_rx_path: stop with rx_clk stopped");
    wait_rx(4);
    rx_clk_run = 1'b0;
    @(posedge core_clk);
    stop_req <= 1'b1;
    wait_core(300);
    if (stopped) begin
      $display("  error: stopped without the rx side");
      errors++;
    end
    if (dut.u_cdc_fifo.read_state != 1) begin
      $display("  error: core side not in flush");
      errors++;
    end
    stop_req <= 1'b0;
    wait_core(40);
    if (dut.u_cdc_fifo.read_state != 1) begin
      $display("  error: core side left the flush before the rx side saw it");
      errors++;
    end
    rx_clk_run = 1'b1;
    wait_rx(40);
    frame = make_frame(200);
    send_frame(frame, 0);
    drain();
    expect_all_received("rx_clk stopped");

    if (errors == 0) begin
      $display("PASS: tb_rx_path, %0d frames", frames_checked);
    end else begin
      $display("FAIL: tb_rx_path, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL: tb_rx_path timed out");
    $finish;
  end

endmodule
