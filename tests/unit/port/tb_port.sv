// Port partition core-side test

module tb_port;

  localparam int MAX_FRAMES = 4096;

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [131:0] pcs_data = '0;
  logic         pcs_lock = 1'b0;
  logic         tx_ack_valid;
  logic         tx_ack_nack;
  logic [15:0]  tx_ack_seq;
  logic [7:0]   tx_xoff;
  logic [7:0]   tx_pause;
  logic         cell_slot = 1'b0;
  logic         cell_valid;
  logic [127:0] cell_data;
  logic         cell_start;
  logic [2:0]   cell_prio;
  logic         cell_last;
  logic         cell_err;
  logic         cell_close;
  logic [6:0]   cell_bytes;
  logic         adm_req;
  logic         adm_first;
  logic         adm_close;
  logic [2:0]   adm_prio;
  logic [15:0]  adm_seq;
  logic         adm_answer = 1'b0;
  logic         adm_grant = 1'b0;
  logic         llr_end_valid;
  logic [15:0]  llr_end_seq;
  logic [1:0]   llr_end_class;
  logic         llr_end_crc_ok;
  logic         llr_end_len_ok;
  logic         llr_end_abort;
  logic         llr_ack_valid = 1'b0;
  logic         llr_ack_nack = 1'b0;
  logic [15:0]  llr_ack_seq = '0;
  logic [7:0]   xoff_state = '0;
  logic [2:0]   cfg_default_prio = 3'd2;
  logic         cnt_req = 1'b0;
  logic [4:0]   cnt_sel = '0;
  logic         cnt_valid;
  logic [47:0]  cnt_data;
  logic         ctl_stop = 1'b0;
  logic         ctl_stopped;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  rxb_port dut (.*);

  always #5 core_clk = !core_clk;
  always #7 rx_clk = !rx_clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    $display("FAIL @%0d: %s", cycle, text);
    errors++;
  endtask

  // ---------------------------------------------------------------------
  // Frames the test sent
  // ---------------------------------------------------------------------

  int       frame_count = 0;
  bit       f_store [MAX_FRAMES];
  bit       f_control [MAX_FRAMES];
  int       f_class [MAX_FRAMES];
  bit       f_report [MAX_FRAMES];
  int       f_seq [MAX_FRAMES];
  int       f_prio [MAX_FRAMES];
  int       f_length [MAX_FRAMES];
  int       f_stored [MAX_FRAMES];
  bit       f_crc_ok [MAX_FRAMES];
  bit       f_len_ok [MAX_FRAMES];
  bit       f_abort [MAX_FRAMES];
  bit       f_marker [MAX_FRAMES];
  int       f_offset [MAX_FRAMES];
  int       f_requests [MAX_FRAMES];
  int       f_refused_at [MAX_FRAMES];
  bit       f_ended [MAX_FRAMES];
  bit       f_counted [MAX_FRAMES];
  bit [7:0] bytes [2097152];
  int       byte_top = 0;

  int       request_order [$];
  int       admitted [$];
  int       end_order [$];

  // pacing at 100 Gb/s: 100 units a cycle, 9 units a byte
  bit       line_rate = 1'b1;
  int       budget = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (budget < 2000) begin
      budget <= budget + 100;
    end
  end

  task automatic pace(input int wire_bytes);
    if (line_rate) begin
      while (budget < wire_bytes * 9) begin
        @(negedge core_clk);
      end
      budget = budget - wire_bytes * 9;
    end
  endtask

  // push one frame into the stand-in FIFO
  // abort_words >= 0 ends the frame with an abort marker after that many words;
  // over_length ends it with a length-error marker.
  task automatic send_frame(input int length, input int prio, input bit vlan, input int seq, input bit seq_ok,
                            input bit crc_ok, input int expect_class, input bit expect_report,
                            input int abort_words = -1, input bit over_length = 1'b0, input bit no_end = 1'b0,
                            input int end_delay = 0);
    int id;
    int stored;
    int words;
    int remaining;
    bit [127:0] data;
    bit [15:0] type_field;
    id = frame_count;
    frame_count++;
    stored = length <= 4 ? 1 : length - 4;
    if (over_length) begin
      stored = 9216;
    end
    f_store[id] = expect_class == 0;
    f_control[id] = 1'b0;
    f_class[id] = expect_class;
    f_report[id] = expect_report;
    f_seq[id] = seq;
    f_prio[id] = cfg_default_prio;
    f_length[id] = length;
    f_crc_ok[id] = crc_ok;
    f_len_ok[id] = length >= 64 && length <= 9216 && !over_length;
    f_abort[id] = abort_words >= 0;
    f_marker[id] = abort_words >= 0 || over_length;
    f_refused_at[id] = -1;
    f_requests[id] = 0;
    f_ended[id] = 1'b0;
    f_counted[id] = 1'b0;
    if (abort_words >= 0) begin
      stored = 16 * abort_words;
      f_crc_ok[id] = 1'b0;
      f_len_ok[id] = 1'b0;
    end
    f_stored[id] = stored;
    if (vlan && stored >= 15) begin
      f_prio[id] = prio;
    end
    f_offset[id] = byte_top;
    type_field = 16'h0800;
    for (int b = 0; b < stored; b++) begin
      bytes[byte_top + b] = $urandom;
    end
    if (stored >= 16) begin
      bytes[byte_top + 12] = vlan ? 8'h81 : 8'h08;
      bytes[byte_top + 13] = 8'h00;
      bytes[byte_top + 14] = {prio[2:0], 5'd0};
    end
    byte_top = byte_top + stored;
    if (f_store[id] && stored > 0) begin
      request_order.push_back(id);
    end
    if (expect_report) begin
      end_order.push_back(id);
    end

    words = (stored + 15) / 16;
    pace(20);
    for (int w = 0; w < words; w++) begin
      remaining = stored - 16 * w;
      for (int b = 0; b < 16; b++) begin
        data[8*b +: 8] = bytes[f_offset[id] + 16 * w + b];
      end
      pace(w == words - 1 ? length - 16 * w : 16);
      @(negedge core_clk);
      if (w == words - 1 && !f_marker[id]) begin
        dut.u_rx_path.push(data, w == 0, 1'b1, remaining >= 16 ? 5'd16 : remaining[4:0],
                           seq[15:0], seq_ok, crc_ok, f_len_ok[id], 1'b0);
      end else begin
        dut.u_rx_path.push(data, w == 0, 1'b0, 5'd16, seq[15:0], seq_ok, 1'b0, 1'b0, 1'b0);
      end
    end
    if (f_marker[id] && !no_end) begin
      repeat (end_delay) @(negedge core_clk);
      @(negedge core_clk);
      dut.u_rx_path.push(128'd0, words == 0, 1'b1, 5'd0, seq[15:0], seq_ok, over_length ? crc_ok : 1'b0, 1'b0,
                         abort_words >= 0);
    end
  endtask

  // MAC control frame: pause 0 is PAUSE, 1 is PFC, 2 another opcode
  task automatic send_control(input int kind, input bit [7:0] enable, input bit [127:0] times, input bit good);
    bit [7:0] frame_bytes [60];
    bit [127:0] data;
    for (int b = 0; b < 60; b++) begin
      frame_bytes[b] = 8'h00;
    end
    frame_bytes[0] = 8'h01;
    frame_bytes[1] = 8'h80;
    frame_bytes[2] = 8'hc2;
    frame_bytes[5] = 8'h01;
    frame_bytes[12] = 8'h88;
    frame_bytes[13] = 8'h08;
    frame_bytes[14] = kind == 1 ? 8'h01 : 8'h00;
    frame_bytes[15] = kind == 2 ? 8'h02 : 8'h01;
    if (kind == 0) begin
      frame_bytes[16] = times[15:8];
      frame_bytes[17] = times[7:0];
    end else begin
      frame_bytes[17] = enable;
      for (int i = 0; i < 8; i++) begin
        frame_bytes[18 + 2 * i] = times[16 * i + 8 +: 8];
        frame_bytes[19 + 2 * i] = times[16 * i +: 8];
      end
    end
    pace(20);
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 16; b++) begin
        data[8*b +: 8] = 16 * w + b < 60 ? frame_bytes[16 * w + b] : 8'h00;
      end
      pace(16);
      @(negedge core_clk);
      dut.u_rx_path.push(data, w == 0, w == 3, w == 3 ? 5'd12 : 5'd16, 16'h5555, 1'b0, good, 1'b1, 1'b0);
    end
  endtask

  // ---------------------------------------------------------------------
  // Slots and the admission model of the top
  // ---------------------------------------------------------------------

  int  refuse_percent = 0;
  int  refuse_request = -1;
  int  request_count = 0;
  int  request_frame = -1;
  bit  answer_pipe [3];
  bit  grant_pipe [3];

  always @(posedge core_clk) begin : admission
    bit grant;
    cell_slot <= (cycle + 1) % 4 == 0;
    grant = 1'b1;
    if (adm_req) begin
      if (adm_first) begin
        if (request_order.size() == 0) begin
          fail("first-cell request without a frame");
        end else begin
          request_frame = request_order.pop_front();
        end
      end else if (request_frame < 0) begin
        fail("request without a frame");
      end
      if (request_frame >= 0) begin
        if (f_ended[request_frame]) begin
          fail($sformatf("request for frame %0d after its end report", request_frame));
        end
        if (adm_seq !== f_seq[request_frame][15:0] || adm_prio !== f_prio[request_frame][2:0]) begin
          fail($sformatf("request fields seq %h prio %0d, frame %0d has %h %0d", adm_seq, adm_prio,
                         request_frame, f_seq[request_frame][15:0], f_prio[request_frame]));
        end
        if (adm_close) begin
          if (!f_marker[request_frame] || f_refused_at[request_frame] >= 0) begin
            fail($sformatf("closing end requested for frame %0d", request_frame));
          end
        end else begin
          if (f_refused_at[request_frame] >= 0) begin
            grant = 1'b0;
          end else if (request_count == refuse_request || $urandom_range(0, 99) < refuse_percent) begin
            grant = 1'b0;
            f_refused_at[request_frame] = f_requests[request_frame];
          end
          if (grant && adm_first) begin
            admitted.push_back(request_frame);
          end
          f_requests[request_frame]++;
        end
      end
      request_count++;
    end
    answer_pipe[0] <= adm_req && core_rst_n;
    grant_pipe[0] <= grant;
    answer_pipe[1] <= answer_pipe[0];
    grant_pipe[1] <= grant_pipe[0];
    adm_answer <= answer_pipe[1] && core_rst_n;
    adm_grant <= grant_pipe[1];
  end

  // ---------------------------------------------------------------------
  // End reports
  // ---------------------------------------------------------------------

  int ends_seen = 0;

  always @(posedge core_clk) begin : end_reports
    int id;
    if (llr_end_valid) begin
      ends_seen++;
      if (end_order.size() == 0) begin
        fail("end report without a frame");
      end else begin
        id = end_order.pop_front();
        f_ended[id] = 1'b1;
        if (llr_end_seq !== f_seq[id][15:0] || llr_end_class !== f_class[id][1:0] || llr_end_crc_ok !== f_crc_ok[id]
            || llr_end_abort !== f_abort[id] || (llr_end_len_ok !== f_len_ok[id] && !f_abort[id])) begin
          fail($sformatf("end of frame %0d: seq %h class %0d crc %0d len %0d abort %0d, expected %h %0d %0d %0d %0d",
                         id, llr_end_seq, llr_end_class, llr_end_crc_ok, llr_end_len_ok, llr_end_abort,
                         f_seq[id][15:0], f_class[id], f_crc_ok[id], f_len_ok[id], f_abort[id]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Cell handover
  // ---------------------------------------------------------------------

  int cells_seen = 0;
  int closes_seen = 0;
  int cell_frame = -1;
  int cell_index = 0;
  int start_cycle = -100;
  int words_seen = 0;
  int cell_words = 0;
  bit cell_is_close = 1'b0;

  bit cell_was_last = 1'b0;

  always @(posedge core_clk) begin : handover
    int expected_bytes;
    int word;
    int base;
    int limit;
    bit expect_err;
    if (!core_rst_n) begin
      start_cycle = -100;
      words_seen = 0;
    end else if (cell_start) begin
      cells_seen++;
      if (cycle % 4 != 2) begin
        fail("cell_start outside word 0 of a slot");
      end
      if (!cell_valid) begin
        fail("cell_start without cell_valid");
      end
      if (cell_frame < 0) begin
        if (admitted.size() == 0) begin
          fail("cell without an admitted frame");
        end else begin
          cell_frame = admitted.pop_front();
          cell_index = 0;
        end
      end
      start_cycle = cycle;
      words_seen = 0;
      cell_is_close = cell_close;
      cell_was_last = cell_last;
      if (cell_frame >= 0) begin
        if (cell_prio !== f_prio[cell_frame][2:0]) begin
          fail($sformatf("cell prio %0d, frame %0d has %0d", cell_prio, cell_frame, f_prio[cell_frame]));
        end
        limit = (f_stored[cell_frame] + 63) / 64;
        if (f_refused_at[cell_frame] >= 0) begin
          limit = f_refused_at[cell_frame];
        end
        expect_err = !f_crc_ok[cell_frame] || !f_len_ok[cell_frame] || f_abort[cell_frame]
                     || f_refused_at[cell_frame] >= 0;
        expected_bytes = f_stored[cell_frame] - 64 * cell_index;
        if (expected_bytes > 64) begin
          expected_bytes = 64;
        end
        if (cell_close) begin
          closes_seen++;
          if (cell_index != limit || !cell_last || !cell_err || cell_bytes !== 7'd0) begin
            fail($sformatf("closing end of frame %0d at cell %0d of %0d, last %0d err %0d", cell_frame,
                           cell_index, limit, cell_last, cell_err));
          end
          cell_words = 1;
        end else begin
          if (cell_index >= limit) begin
            fail($sformatf("frame %0d has cell %0d, expected %0d", cell_frame, cell_index, limit));
          end
          cell_words = (expected_bytes + 15) / 16;
          if (cell_last) begin
            if (cell_index != limit - 1 || f_refused_at[cell_frame] >= 0) begin
              fail($sformatf("frame %0d ends at cell %0d of %0d", cell_frame, cell_index, limit));
            end
            if (cell_err !== expect_err || cell_bytes !== expected_bytes[6:0]) begin
              fail($sformatf("frame %0d last cell err %0d bytes %0d, expected %0d %0d", cell_frame, cell_err,
                             cell_bytes, expect_err, expected_bytes));
            end
          end else if (cell_bytes !== 7'd64) begin
            fail($sformatf("frame %0d cell %0d not full but not last", cell_frame, cell_index));
          end
        end
      end
    end

    word = cycle - start_cycle;
    if (cell_valid && core_rst_n) begin
      if (word < 0 || word > 3 || word != words_seen) begin
        fail("cell_valid outside its slot window");
      end else if (cell_frame >= 0 && !cell_is_close) begin
        base = f_offset[cell_frame] + 64 * cell_index + 16 * word;
        for (int b = 0; b < 16; b++) begin
          if (base + b < f_offset[cell_frame] + f_stored[cell_frame] && cell_data[8*b +: 8] !== bytes[base + b]) begin
            fail($sformatf("frame %0d cell %0d word %0d byte %0d differs", cell_frame, cell_index, word, b));
            break;
          end
        end
      end
      words_seen++;
    end

    // close the cell after its window
    if (word == 3 && cell_frame >= 0) begin
      if (words_seen != cell_words) begin
        fail($sformatf("frame %0d cell %0d had %0d words, expected %0d", cell_frame, cell_index, words_seen,
                       cell_words));
      end
      if (cell_was_last) begin
        cell_frame = -1;
      end else begin
        cell_index++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Counter model
  // ---------------------------------------------------------------------

  longint counter_model [8][4];

  task automatic settle_counts();
    int id;
    for (id = 0; id < frame_count; id++) begin
      if (!f_counted[id] && !f_control[id]) begin
        f_counted[id] = 1'b1;
        if (!f_store[id] || f_stored[id] == 0 || f_refused_at[id] == 0) begin
          counter_model[f_prio[id]][3]++;
        end else if (f_refused_at[id] > 0 || !f_crc_ok[id] || !f_len_ok[id] || f_abort[id]) begin
          counter_model[f_prio[id]][2]++;
        end else begin
          counter_model[f_prio[id]][0]++;
          counter_model[f_prio[id]][1] += f_length[id];
        end
      end
    end
  endtask

  task automatic check_counters();
    settle_counts();
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        @(negedge core_clk);
        cnt_req = 1'b1;
        cnt_sel = {p[2:0], k[1:0]};
        @(negedge core_clk);
        cnt_req = 1'b0;
        if (cnt_valid !== 1'b0) begin
          fail("cnt_valid one cycle after the request");
        end
        @(negedge core_clk);
        if (cnt_valid !== 1'b1 || cnt_data !== counter_model[p][k][47:0]) begin
          fail($sformatf("counter prio %0d k %0d: valid %0d value %0d, expected %0d", p, k, cnt_valid, cnt_data,
                         counter_model[p][k]));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------

  task automatic wait_quiet(input int limit = 4000);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 40; i++) begin
      @(negedge core_clk);
      if (dut.u_rx_path.occupancy == 0 && !cell_valid && !adm_req && !adm_answer && !llr_end_valid
          && dut.u_cell_stage.idle) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 40) begin
      fail("partition did not drain");
    end
  endtask

  task automatic check_drained(input string step);
    if (request_order.size() != 0 || admitted.size() != 0 || end_order.size() != 0 || cell_frame >= 0) begin
      fail($sformatf("%s: %0d requests, %0d admitted frames, %0d end reports still expected", step,
                     request_order.size(), admitted.size(), end_order.size()));
    end
  endtask

  task automatic nack(input int seq);
    @(negedge core_clk);
    llr_ack_valid = 1'b1;
    llr_ack_nack = 1'b1;
    llr_ack_seq = seq[15:0];
    @(negedge core_clk);
    llr_ack_valid = 1'b0;
    llr_ack_nack = 1'b0;
    if (tx_ack_valid !== 1'b1 || tx_ack_nack !== 1'b1 || tx_ack_seq !== seq[15:0]) begin
      fail("NACK not on tx_ack one cycle later");
    end
  endtask

  // Hold-off of rxb_seq_check after a core reset or a port start, in core
  // cycles. The pins show it only through the frames that it drops.
  localparam int HOLD_OFF = 1024;
  int release_cycle = 0;

  // wait until k cycles after the last reset release or start
  task automatic wait_after_release(input int k);
    while (cycle - release_cycle < k) begin
      @(negedge core_clk);
    end
  endtask

  // The hold-off must be running (or over) at this point of a test.
  task automatic expect_hold(input bit held, input string step);
    if (dut.u_seq_check.hold !== held) begin
      fail($sformatf("%s: hold-off %s", step, held ? "already over" : "still running"));
    end
  endtask

  // Drop every data frame for the hold-off: a good in-order frame, a failed
  // check and a frame that starts in the hold-off and ends after it. None
  // asks for a cell or reports an end, each counts as dropped, and the first
  // frame after the hold-off syncs on any number.
  task automatic hold_off_case(input string step, input int seq);
    int before_ends;
    int before_requests;
    before_ends = ends_seen;
    before_requests = request_count;
    expect_hold(1'b1, step);
    send_frame(64, 1, 1'b1, seq, 1'b1, 1'b1, 3, 1'b0);
    send_frame(200, 2, 1'b1, seq, 1'b0, 1'b1, 3, 1'b0);
    send_frame(300, 3, 1'b0, seq + 1, 1'b1, 1'b0, 3, 1'b0);
    send_frame(0, 4, 1'b1, seq + 2, 1'b1, 1'b1, 3, 1'b0, 2);
    wait_after_release(HOLD_OFF - 40);
    expect_hold(1'b1, {step, ", long frame"});
    send_frame(1500, 5, 1'b1, seq + 3, 1'b1, 1'b1, 3, 1'b0);
    expect_hold(1'b0, {step, ", end of the long frame"});
    wait_quiet();
    if (ends_seen != before_ends || request_count != before_requests) begin
      fail($sformatf("%s: %0d end reports and %0d requests in the hold-off", step, ends_seen - before_ends,
                     request_count - before_requests));
    end
    if (tx_ack_valid !== 1'b0) begin
      fail($sformatf("%s: retry message in the hold-off", step));
    end
  endtask

  task automatic check_known(input string step);
    if ((^{tx_ack_valid, tx_xoff, tx_pause, cell_valid, cell_start, adm_req, adm_first, adm_close,
           llr_end_valid, cnt_valid, ctl_stopped, scan_out}) === 1'bx) begin
      fail($sformatf("%s: a control output is unknown", step));
    end
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  int seq_next = 100;
  int lengths [12] = '{64, 65, 68, 69, 100, 128, 129, 192, 1518, 3, 20, 9216};

  initial begin
    int start;
    int stop_cycle;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        counter_model[p][k] = 0;
      end
    end

    $display("reset");
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    release_cycle = cycle;
    repeat (4) @(negedge core_clk);
    check_known("after reset");

    $display("hold-off after the first reset: every data frame is dropped");
    hold_off_case("first reset", 16'h0010);
    check_drained("hold-off after reset");

    $display("in-order frames of every length class, all admitted");
    for (int i = 0; i < 12; i++) begin
      send_frame(lengths[i], i % 8, i % 2, seq_next, 1'b1, 1'b1, 0, 1'b1);
      seq_next++;
    end
    send_frame(300, 3, 1'b1, seq_next, 1'b1, 1'b0, 0, 1'b1);
    seq_next++;
    send_frame(0, 1, 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1, -1, 1'b1);
    seq_next++;
    wait_quiet();
    check_drained("lengths");
    $display("  %0d cells, %0d end reports", cells_seen, ends_seen);

    $display("duplicates, gaps and failed checks are dropped and reported");
    send_frame(200, 1, 1'b1, seq_next - 1, 1'b1, 1'b1, 1, 1'b1);
    send_frame(200, 1, 1'b1, seq_next + 5, 1'b1, 1'b1, 2, 1'b1);
    send_frame(200, 1, 1'b1, seq_next + 5, 1'b0, 1'b1, 3, 1'b1);
    send_frame(200, 1, 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1);
    seq_next++;
    nack(seq_next - 1);
    send_frame(100, 4, 1'b1, seq_next, 1'b1, 1'b1, 2, 1'b1);
    send_frame(100, 4, 1'b1, seq_next - 1, 1'b1, 1'b1, 0, 1'b1);
    wait_quiet();
    check_drained("classes");

    $display("aborts at and between cell boundaries");
    for (int w = 1; w <= 9; w++) begin
      send_frame(0, 5, 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1, w);
      seq_next++;
    end
    send_frame(0, 5, 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1, 0);
    seq_next++;
    for (int w = 3; w <= 9; w++) begin
      send_frame(0, 5, 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1, w, 1'b0, 1'b0, 30);
      seq_next++;
    end
    wait_quiet();
    check_drained("aborts");
    $display("  %0d closing ends", closes_seen);

    $display("refused cells, random, with bursts from the FIFO");
    refuse_percent = 15;
    for (int i = 0; i < 300; i++) begin
      line_rate = i % 50 < 25;
      if (i % 7 == 3) begin
        send_frame(0, $urandom_range(0, 7), 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1, $urandom_range(0, 12));
      end else begin
        send_frame($urandom_range(40, 700), $urandom_range(0, 7), $urandom_range(0, 1), seq_next, 1'b1,
                   $urandom_range(0, 9) != 0, 0, 1'b1);
      end
      seq_next++;
    end
    line_rate = 1'b1;
    refuse_percent = 0;
    wait_quiet();
    check_drained("refusals");
    $display("  %0d cells, %0d closing ends, %0d end reports", cells_seen, closes_seen, ends_seen);

    $display("PAUSE, PFC and other control frames");
    send_control(0, 8'h00, 128'd1000, 1'b1);
    repeat (20) @(negedge core_clk);
    if (tx_pause !== 8'hff) begin
      fail($sformatf("tx_pause %h after PAUSE", tx_pause));
    end
    send_control(1, 8'h81, {16'd0, 112'd0}, 1'b1);
    repeat (20) @(negedge core_clk);
    if (tx_pause !== 8'h7e) begin
      fail($sformatf("tx_pause %h after PFC release of 0 and 7", tx_pause));
    end
    send_control(0, 8'h00, 128'd0, 1'b0);
    send_control(2, 8'h00, 128'd0, 1'b1);
    repeat (20) @(negedge core_clk);
    if (tx_pause !== 8'h7e) begin
      fail($sformatf("tx_pause %h after a bad PAUSE", tx_pause));
    end
    send_control(0, 8'h00, 128'd0, 1'b1);
    repeat (20) @(negedge core_clk);
    if (tx_pause !== 8'h00) begin
      fail($sformatf("tx_pause %h after PAUSE 0", tx_pause));
    end
    wait_quiet();
    check_drained("control");

    $display("XOFF and ACK pass through one flop");
    @(negedge core_clk);
    xoff_state = 8'h5a;
    llr_ack_valid = 1'b1;
    llr_ack_seq = 16'h1234;
    @(negedge core_clk);
    llr_ack_valid = 1'b0;
    if (tx_xoff !== 8'h5a || tx_ack_valid !== 1'b1 || tx_ack_nack !== 1'b0 || tx_ack_seq !== 16'h1234) begin
      fail("tx_xoff or tx_ack not one cycle after the pins");
    end
    @(negedge core_clk);
    xoff_state = 8'h00;

    $display("back-to-back 69-byte frames at line rate");
    dut.u_rx_path.max_occupancy = 0;
    start = cycle;
    for (int i = 0; i < 400; i++) begin
      send_frame(69, 6, 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1);
      seq_next++;
    end
    $display("  400 frames in %0d cycles, FIFO peak %0d words", cycle - start, dut.u_rx_path.max_occupancy);
    if (dut.u_rx_path.max_occupancy > 12) begin
      fail("69-byte frames back up the FIFO");
    end
    wait_quiet();
    check_drained("line rate");

    $display("flush in mid-frame ends the frame as an abort");
    send_frame(0, 0, 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1, 5, 1'b0, 1'b1);
    seq_next++;
    repeat (30) @(negedge core_clk);
    dut.u_rx_path.flush();
    wait_quiet();
    check_drained("flush");

    $display("counters");
    check_counters();

    $display("stop in mid-frame, rx side answers");
    fork
      send_frame(1000, 2, 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1);
      begin
        repeat (20) @(negedge core_clk);
        ctl_stop = 1'b1;
      end
    join
    seq_next++;
    stop_cycle = cycle;
    while (!ctl_stopped && cycle - stop_cycle < 1000) begin
      @(negedge core_clk);
      if (ctl_stopped === 1'b1) begin
        break;
      end
    end
    if (!ctl_stopped) begin
      fail("no ctl_stopped");
    end
    check_drained("stop");
    if (cell_valid || adm_req || llr_end_valid || cnt_valid || tx_ack_valid || tx_xoff != 0 || tx_pause != 0) begin
      fail("outputs not idle when stopped");
    end
    $display("  stopped after %0d cycles", cycle - stop_cycle);
    repeat (10) @(negedge core_clk);
    ctl_stop = 1'b0;
    release_cycle = cycle;
    repeat (3) @(negedge core_clk);
    if (ctl_stopped) begin
      fail("ctl_stopped still high after restart");
    end

    $display("restart starts the hold-off: the next in-order frame is dropped with the others");
    hold_off_case("restart", seq_next);

    $display("restart clears sync: a failed check is silent, then any number syncs");
    send_frame(100, 1, 1'b1, 16'h7777, 1'b0, 1'b1, 3, 1'b0);
    seq_next = 16'h2000;
    send_frame(100, 1, 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1);
    seq_next++;
    wait_quiet();
    check_drained("restart");

    $display("stop with the rx clock dead: timeout closes the open frame");
    dut.u_rx_path.dead = 1'b1;
    send_frame(0, 7, 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1, 6, 1'b0, 1'b1);
    seq_next++;
    repeat (30) @(negedge core_clk);
    ctl_stop = 1'b1;
    stop_cycle = cycle;
    while (!ctl_stopped && cycle - stop_cycle < 1000) begin
      @(negedge core_clk);
    end
    $display("  stopped after %0d cycles", cycle - stop_cycle);
    if (!ctl_stopped || cycle - stop_cycle < 256) begin
      fail("timeout stop not answered after 256 cycles");
    end
    check_drained("timeout stop");
    dut.u_rx_path.dead = 1'b0;
    dut.u_rx_path.mid_frame = 1'b0;
    repeat (10) @(negedge core_clk);
    ctl_stop = 1'b0;
    release_cycle = cycle;
    repeat (20) @(negedge core_clk);

    $display("a frame in the hold-off after a restart is dropped, the next one after it syncs");
    expect_hold(1'b1, "second restart");
    send_frame(200, 6, 1'b1, seq_next, 1'b1, 1'b1, 3, 1'b0);
    wait_after_release(HOLD_OFF + 8);
    seq_next = 16'h2400;
    send_frame(200, 6, 1'b1, seq_next, 1'b1, 1'b1, 0, 1'b1);
    seq_next++;
    wait_quiet();
    check_drained("second restart");

    $display("counters after stops");
    check_counters();

    $display("core reset in mid-frame, then a frame in the first cycles after");
    fork
      send_frame(600, 3, 1'b1, 16'h3000, 1'b1, 1'b1, 0, 1'b1);
      begin
        repeat (15) @(negedge core_clk);
        core_rst_n = 1'b0;
      end
    join
    request_order.delete();
    admitted.delete();
    end_order.delete();
    cell_frame = -1;
    request_frame = -1;
    dut.u_rx_path.rd_ptr = dut.u_rx_path.wr_ptr;
    dut.u_rx_path.mid_frame = 1'b0;
    for (int id = 0; id < frame_count; id++) begin
      f_counted[id] = 1'b1;
    end
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        counter_model[p][k] = 0;
      end
    end
    repeat (5) @(negedge core_clk);
    check_known("in reset");
    if (cell_valid || adm_req || llr_end_valid || tx_pause != 0) begin
      fail("outputs not idle in reset");
    end
    core_rst_n = 1'b1;
    release_cycle = cycle;
    repeat (2) @(negedge core_clk);
    $display("  a stale frame in the first cycles after the core reset is dropped");
    send_frame(130, 3, 1'b1, 16'h3000, 1'b1, 1'b1, 3, 1'b0);
    hold_off_case("core reset", 16'h3000);
    $display("  the first frame after the hold-off syncs");
    send_frame(130, 3, 1'b1, 16'h3001, 1'b1, 1'b1, 0, 1'b1);
    send_frame(130, 3, 1'b1, 16'h3002, 1'b1, 1'b1, 0, 1'b1);
    send_frame(130, 3, 1'b1, 16'h3000, 1'b1, 1'b1, 1, 1'b1);
    wait_quiet();
    check_drained("core reset");
    check_counters();

    if (errors == 0) begin
      $display("PASS tb_port");
    end else begin
      $display("FAIL tb_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL tb_port: timeout");
    $finish;
  end

endmodule
