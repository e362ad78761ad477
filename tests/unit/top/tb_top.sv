// Top buffer pipeline unit test
`timescale 1ns/1ps

module tb_top;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] fab_ready = 4'b0;
  logic [7:0] fab_pri_en [4];
  logic [47:0] scan_in = '0;

  wire [3:0] fab_valid;
  wire [127:0] fab_data [4];
  wire [3:0] fab_sop;
  wire [3:0] fab_eop;
  wire [3:0] fab_err;
  wire [4:0] fab_bytes [4];
  wire [2:0] fab_prio [4];
  wire [47:0] scan_out;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  always #0.444 core_clk = ~core_clk;
  always #0.64 rx_clk = ~rx_clk;
  always #2.0 ring_clk = ~ring_clk;

  jesi_rxb dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .rx_clk0 (rx_clk), .rx_rst_n0 (core_rst_n), .pcs0_data ('0), .pcs0_lock (1'b0),
    .tx0_ack_valid (), .tx0_ack_nack (), .tx0_ack_seq (), .tx0_xoff (), .tx0_pause (),
    .rx_clk1 (rx_clk), .rx_rst_n1 (core_rst_n), .pcs1_data ('0), .pcs1_lock (1'b0),
    .tx1_ack_valid (), .tx1_ack_nack (), .tx1_ack_seq (), .tx1_xoff (), .tx1_pause (),
    .rx_clk2 (rx_clk), .rx_rst_n2 (core_rst_n), .pcs2_data ('0), .pcs2_lock (1'b0),
    .tx2_ack_valid (), .tx2_ack_nack (), .tx2_ack_seq (), .tx2_xoff (), .tx2_pause (),
    .rx_clk3 (rx_clk), .rx_rst_n3 (core_rst_n), .pcs3_data ('0), .pcs3_lock (1'b0),
    .tx3_ack_valid (), .tx3_ack_nack (), .tx3_ack_seq (), .tx3_xoff (), .tx3_pause (),
    .fab0_valid (fab_valid[0]), .fab0_ready (fab_ready[0]), .fab0_data (fab_data[0]),
    .fab0_sop (fab_sop[0]), .fab0_eop (fab_eop[0]), .fab0_err (fab_err[0]),
    .fab0_bytes (fab_bytes[0]), .fab0_prio (fab_prio[0]), .fab0_pri_en (fab_pri_en[0]),
    .fab1_valid (fab_valid[1]), .fab1_ready (fab_ready[1]), .fab1_data (fab_data[1]),
    .fab1_sop (fab_sop[1]), .fab1_eop (fab_eop[1]), .fab1_err (fab_err[1]),
    .fab1_bytes (fab_bytes[1]), .fab1_prio (fab_prio[1]), .fab1_pri_en (fab_pri_en[1]),
    .fab2_valid (fab_valid[2]), .fab2_ready (fab_ready[2]), .fab2_data (fab_data[2]),
    .fab2_sop (fab_sop[2]), .fab2_eop (fab_eop[2]), .fab2_err (fab_err[2]),
    .fab2_bytes (fab_bytes[2]), .fab2_prio (fab_prio[2]), .fab2_pri_en (fab_pri_en[2]),
    .fab3_valid (fab_valid[3]), .fab3_ready (fab_ready[3]), .fab3_data (fab_data[3]),
    .fab3_sop (fab_sop[3]), .fab3_eop (fab_eop[3]), .fab3_err (fab_err[3]),
    .fab3_bytes (fab_bytes[3]), .fab3_prio (fab_prio[3]), .fab3_pri_en (fab_pri_en[3]),
    .ring_in_valid (1'b0), .ring_in_data ('0), .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (scan_in), .scan_out (scan_out)
  );

  // Read the partition records by port number
  function automatic int rec_count(int p);
    case (p)
      0: return dut.u_port0.rec_count;
      1: return dut.u_port1.rec_count;
      2: return dut.u_port2.rec_count;
      default: return dut.u_port3.rec_count;
    endcase
  endfunction

  function automatic int rec(int p, int field, int i);
    case (p)
      0: case (field)
           0: return dut.u_port0.rec_seq[i];
           1: return dut.u_port0.rec_len[i];
           2: return dut.u_port0.rec_prio[i];
           3: return dut.u_port0.rec_err[i];
           4: return dut.u_port0.rec_first[i];
           5: return dut.u_port0.rec_cells[i];
           default: return dut.u_port0.rec_closed[i];
         endcase
      1: case (field)
           0: return dut.u_port1.rec_seq[i];
           1: return dut.u_port1.rec_len[i];
           2: return dut.u_port1.rec_prio[i];
           3: return dut.u_port1.rec_err[i];
           4: return dut.u_port1.rec_first[i];
           5: return dut.u_port1.rec_cells[i];
           default: return dut.u_port1.rec_closed[i];
         endcase
      2: case (field)
           0: return dut.u_port2.rec_seq[i];
           1: return dut.u_port2.rec_len[i];
           2: return dut.u_port2.rec_prio[i];
           3: return dut.u_port2.rec_err[i];
           4: return dut.u_port2.rec_first[i];
           5: return dut.u_port2.rec_cells[i];
           default: return dut.u_port2.rec_closed[i];
         endcase
      default: case (field)
           0: return dut.u_port3.rec_seq[i];
           1: return dut.u_port3.rec_len[i];
           2: return dut.u_port3.rec_prio[i];
           3: return dut.u_port3.rec_err[i];
           4: return dut.u_port3.rec_first[i];
           5: return dut.u_port3.rec_cells[i];
           default: return dut.u_port3.rec_closed[i];
         endcase
    endcase
  endfunction

  function automatic logic [127:0] word_of(int port, int seq, int w);
    logic [127:0] d;
    for (int b = 0; b < 16; b++) d[b*8 +: 8] = 8'((seq * 7 + w*16 + b + port * 31) & 255);
    return d;
  endfunction

  // Check every beat against the partition's records
  int errors = 0;
  int frames_seen [4];
  int beats_seen [4];
  int in_frame [4];
  int cur_rec [4];
  int cur_beat [4];
  int cur_total [4];
  int next_rec [4][8];
  real first_eop [4];
  real last_eop [4];
  int eop_count [4];
  int last_mark [4];

  task automatic fail(string msg);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, msg);
  endtask

  always @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (core_rst_n && fab_valid[q] && fab_ready[q]) begin
        int pr;
        int len;
        int closed;
        int err;
        int last_bytes;
        beats_seen[q]++;
        pr = fab_prio[q];
        if (!in_frame[q]) begin
          int i;
          if (!fab_sop[q]) fail($sformatf("port %0d: beat without sop", q));
          i = next_rec[q][pr];
          while (i < rec_count(q) && (rec(q, 2, i) != pr || rec(q, 4, i) == 0)) i++;
          if (i >= rec_count(q) || rec(q, 4, i) != 1) begin
            fail($sformatf("port %0d: frame of priority %0d matches no stored frame", q, pr));
            i = rec_count(q);
          end
          // Check that every skipped frame of this priority was refused whole
          for (int k = next_rec[q][pr]; k < i; k++) begin
            if (rec(q, 2, k) == pr && rec(q, 4, k) != 0) fail($sformatf("port %0d: frame %0d lost", q, k));
          end
          next_rec[q][pr] = i + 1;
          cur_rec[q] = i;
          cur_beat[q] = 0;
          in_frame[q] = 1;
        end
        len = rec(q, 1, cur_rec[q]);
        closed = rec(q, 6, cur_rec[q]);
        err = rec(q, 3, cur_rec[q]);
        cur_total[q] = closed ? rec(q, 5, cur_rec[q]) * 4 + 1 : (len - 4 + 15) / 16;
        last_bytes = (len - 4) % 16 == 0 ? 16 : (len - 4) % 16;
        if (fab_sop[q] != (cur_beat[q] == 0)) fail($sformatf("port %0d: sop on beat %0d", q, cur_beat[q]));
        if (fab_eop[q] != (cur_beat[q] == cur_total[q] - 1))
          fail($sformatf("port %0d: eop on beat %0d of %0d (frame %0d)", q, cur_beat[q], cur_total[q], cur_rec[q]));
        if (fab_prio[q] != 3'(rec(q, 2, cur_rec[q]))) fail($sformatf("port %0d: prio", q));
        if (fab_eop[q]) begin
          if (fab_err[q] != (closed || err)) fail($sformatf("port %0d: err %0d on frame %0d", q, fab_err[q], cur_rec[q]));
        end else if (fab_err[q]) begin
          fail($sformatf("port %0d: err without eop", q));
        end
        if (!(fab_eop[q] && fab_err[q])) begin
          if (fab_data[q] !== word_of(q, rec(q, 0, cur_rec[q]), cur_beat[q]))
            fail($sformatf("port %0d: data of frame %0d beat %0d", q, cur_rec[q], cur_beat[q]));
          if (fab_bytes[q] != (fab_eop[q] ? 5'(last_bytes) : 5'd16))
            fail($sformatf("port %0d: bytes %0d on beat %0d", q, fab_bytes[q], cur_beat[q]));
        end
        cur_beat[q]++;
        if (fab_eop[q]) begin
          in_frame[q] = 0;
          frames_seen[q]++;
          if (eop_count[q] == 0) first_eop[q] = $realtime;
          last_eop[q] = $realtime;
          eop_count[q]++;
        end
      end
    end
  end

  // Drive ready and the priority enables
  int ready_percent = 100;
  int pri_random = 0;

  always @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      fab_ready[q] <= ($urandom % 100) < ready_percent;
      if (pri_random && ($urandom % 64) == 0) fab_pri_en[q] <= 8'($urandom) | 8'h01;
    end
  end

  task automatic set_port(int p, int frames, int min_len, int max_len, int prio_mask, int err_percent);
    case (p)
      0: begin dut.u_port0.port_id = 0; dut.u_port0.min_len = min_len; dut.u_port0.max_len = max_len;
           dut.u_port0.prio_mask = prio_mask; dut.u_port0.err_percent = err_percent; dut.u_port0.frames_to_send = frames; end
      1: begin dut.u_port1.port_id = 1; dut.u_port1.min_len = min_len; dut.u_port1.max_len = max_len;
           dut.u_port1.prio_mask = prio_mask; dut.u_port1.err_percent = err_percent; dut.u_port1.frames_to_send = frames; end
      2: begin dut.u_port2.port_id = 2; dut.u_port2.min_len = min_len; dut.u_port2.max_len = max_len;
           dut.u_port2.prio_mask = prio_mask; dut.u_port2.err_percent = err_percent; dut.u_port2.frames_to_send = frames; end
      default: begin dut.u_port3.port_id = 3; dut.u_port3.min_len = min_len; dut.u_port3.max_len = max_len;
           dut.u_port3.prio_mask = prio_mask; dut.u_port3.err_percent = err_percent; dut.u_port3.frames_to_send = frames; end
    endcase
  endtask

  function automatic int sending();
    return dut.u_port0.frames_to_send + dut.u_port1.frames_to_send + dut.u_port2.frames_to_send
         + dut.u_port3.frames_to_send + dut.u_port0.active + dut.u_port1.active + dut.u_port2.active
         + dut.u_port3.active;
  endfunction

  function automatic int busy();
    int b;
    b = 0;
    for (int q = 0; q < 4; q++) b += in_frame[q] + fab_valid[q];
    return b + (dut.group_cells != 0);
  endfunction

  // Wait for the sources to finish and the buffer to drain
  task automatic drain(int limit);
    int idle;
    idle = 0;
    for (int c = 0; c < limit && idle < 200; c++) begin
      @(posedge core_clk);
      if (sending() == 0 && busy() == 0) idle++;
      else idle = 0;
    end
    if (idle < 200) fail("buffer did not drain");
  endtask

  // Check that the buffer is back to its reset state
  task automatic check_empty();
    int free_cells;
    if (dut.group_cells != 0) fail($sformatf("group cells %0d left", dut.group_cells));
    if (dut.queue_cells != 0) fail("queue cells left");
    if (dut.filled != 0) fail("a queue is not empty");
    for (int g = 0; g < 2; g++) begin
      free_cells = 0;
      for (int b = 0; b < 256; b++) free_cells += dut.free_map[g*256 + b];
      if (free_cells != 236) fail($sformatf("group %0d has %0d free cells", g, free_cells));
    end
    if (dut.held_count != 8'haa) fail("held cells not refilled");
    for (int q = 0; q < 4; q++) begin
      int stored;
      stored = 0;
      for (int i = 0; i < rec_count(q); i++) stored += rec(q, 4, i) == 1;
      if (stored != frames_seen[q]) fail($sformatf("port %0d: %0d frames stored, %0d delivered", q, stored, frames_seen[q]));
    end
  endtask

  string test;
  int frames;
  int closed_total = 0;

  initial begin
    for (int q = 0; q < 4; q++) begin
      fab_pri_en[q] = 8'hff;
      frames_seen[q] = 0;
      beats_seen[q] = 0;
      in_frame[q] = 0;
      eop_count[q] = 0;
      for (int i = 0; i < 8; i++) next_rec[q][i] = 0;
    end
    if (!$value$plusargs("test=%s", test)) test = "linerate";
    $display("tb_top: test %s", test);
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    if (test == "linerate") begin
      // Send back-to-back 64-byte frames on every port
      frames = 1500;
      for (int p = 0; p < 4; p++) set_port(p, frames, 64, 64, 8'hff, 0);
      drain(40000);
      for (int q = 0; q < 4; q++) begin
        real period;
        period = (last_eop[q] - first_eop[q]) / 0.888 / (eop_count[q] - 1);
        $display("tb_top: port %0d delivered %0d frames, %0.3f cycles a frame (line rate 7.56)", q, frames_seen[q], period);
        if (frames_seen[q] != frames) fail($sformatf("port %0d: %0d of %0d frames", q, frames_seen[q], frames));
        if (period > 7.56 * 1.005) fail($sformatf("port %0d below line rate", q));
      end
      if (dut.u_port0.refusals + dut.u_port1.refusals + dut.u_port2.refusals + dut.u_port3.refusals != 0)
        fail("cells refused at line rate");
      $display("tb_top: most cells waiting in a partition: %0d %0d %0d %0d", dut.u_port0.max_ready,
               dut.u_port1.max_ready, dut.u_port2.max_ready, dut.u_port3.max_ready);
    end else if (test == "lengths") begin
      // Send the tightest lengths and the longest frame
      for (int p = 0; p < 4; p++) set_port(p, 300, 64, 69, 8'hff, 0);
      drain(40000);
      for (int p = 0; p < 4; p++) set_port(p, 8, 9216, 9216, 8'hff, 0);
      drain(80000);
      if (dut.u_port0.refusals + dut.u_port1.refusals + dut.u_port2.refusals + dut.u_port3.refusals != 0)
        fail("cells refused with the fabric ready");
    end else if (test == "burst") begin
      // Hold the fabric off, then drain the backlog at one cell a slot
      real start;
      real per_frame;
      ready_percent = 0;
      for (int p = 0; p < 4; p++) set_port(p, 100, 64, 64, 8'hff, 0);
      while (sending() != 0) @(posedge core_clk);
      repeat (50) @(posedge core_clk);
      for (int q = 0; q < 4; q++) eop_count[q] = 0;
      start = $realtime;
      ready_percent = 100;
      drain(20000);
      for (int q = 0; q < 4; q++) begin
        per_frame = (last_eop[q] - start) / 0.888 / eop_count[q];
        $display("tb_top: port %0d drained %0d frames at %0.3f cycles a frame", q, eop_count[q], per_frame);
        if (eop_count[q] != 100 || per_frame > 4.2) fail($sformatf("port %0d: backlog not drained at one cell a slot", q));
      end
    end else if (test == "mixed") begin
      // Randomise lengths, priorities, errors, ready and enables
      ready_percent = 60;
      pri_random = 1;
      for (int p = 0; p < 4; p++) set_port(p, 400, 64, 1600, 8'hff, 10);
      while (sending() != 0) @(posedge core_clk);
      pri_random = 0;
      for (int q = 0; q < 4; q++) fab_pri_en[q] <= 8'hff;
      ready_percent = 100;
      drain(100000);
    end else if (test == "full") begin
      // Fill the buffer with the fabric stopped, then drain it
      ready_percent = 0;
      for (int p = 0; p < 4; p++) set_port(p, 200, 64, 1000, 8'h0f, 0);
      repeat (6000) @(posedge core_clk);
      $display("tb_top: used %0d and %0d cells with the fabric stopped", dut.group_cells[8:0], dut.group_cells[17:9]);
      if (dut.u_port0.refusals == 0) fail("no refusal with the buffer full");
      ready_percent = 70;
      drain(200000);
      $display("tb_top: refusals %0d %0d %0d %0d, NACKs %0d %0d %0d %0d", dut.u_port0.refusals, dut.u_port1.refusals,
               dut.u_port2.refusals, dut.u_port3.refusals, dut.u_port0.nacks, dut.u_port1.nacks,
               dut.u_port2.nacks, dut.u_port3.nacks);
    end else begin
      fail("unknown test");
    end

    check_empty();
    for (int q = 0; q < 4; q++) begin
      int closed;
      int errored;
      closed = 0;
      errored = 0;
      for (int i = 0; i < rec_count(q); i++) begin
        closed += rec(q, 4, i) == 1 && rec(q, 6, i) == 1;
        errored += rec(q, 4, i) == 1 && rec(q, 3, i) == 1 && rec(q, 6, i) == 0;
      end
      closed_total += closed;
      $display("tb_top: port %0d frames %0d beats %0d, closed %0d, errored %0d", q, frames_seen[q], beats_seen[q],
               closed, errored);
      case (q)
        0: if (dut.u_port0.overflow) fail("port 0 model overflow");
        1: if (dut.u_port1.overflow) fail("port 1 model overflow");
        2: if (dut.u_port2.overflow) fail("port 2 model overflow");
        default: if (dut.u_port3.overflow) fail("port 3 model overflow");
      endcase
    end
    if (test == "full" && closed_total == 0) fail("no frame closed by a closing end");
    if (errors == 0) $display("PASS: tb_top %s", test);
    else $display("FAIL: tb_top %s, %0d errors", test, errors);
    $finish;
  end

endmodule
