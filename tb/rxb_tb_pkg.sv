// Jesi-RXB testbench classes

`timescale 1ns/1ps

package rxb_tb_pkg;

  localparam int PORTS = 4;
  localparam int PRIOS = 8;
  localparam int MAX_LENGTH = 9216;
  localparam int ACK_LIMIT = 24;
  localparam int XOFF_LIMIT = 30;
  localparam int XOFF_ALLOCATION_LIMIT = 6;
  localparam int PAUSE_LIMIT = 24;
  localparam int UNCERTAIN_LIMIT = 600;

  // A frame whose first beat is offered in cycle t follows pri_en and the
  // stored queues of some cycle from t - CHOICE_WINDOW to t
  localparam int CHOICE_WINDOW = 16;

  // block types
  localparam bit [7:0] BLOCK_START = 8'h78;
  localparam bit [7:0] BLOCK_IDLE = 8'h1E;
  localparam bit [7:0] BLOCK_ORDERED = 8'h4B;

  // registers
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_PORT_ENABLE = 16'h0001;
  localparam bit [15:0] REG_PORT_STATUS = 16'h0002;
  localparam bit [15:0] REG_ERROR_STATUS = 16'h0003;
  localparam bit [15:0] REG_XOFF = 16'h0004;
  localparam bit [15:0] REG_XON = 16'h0005;
  localparam bit [15:0] REG_PORT_CONFIG = 16'h0008;
  localparam bit [15:0] REG_QUEUE_CELLS = 16'h0010;
  localparam bit [15:0] REG_RETRY_STATE = 16'h0030;
  localparam bit [15:0] REG_RETRY_EXPECTED = 16'h0031;
  localparam bit [15:0] REG_GROUP_CELLS = 16'h0040;
  localparam bit [15:0] REG_COUNTER = 16'h1000;

  // marks carried beside each block
  localparam byte MARK_START = 8'h01;
  localparam byte MARK_FIRST = 8'h02;
  localparam byte MARK_CELL = 8'h04;
  localparam byte MARK_LOCK_LOW = 8'h08;

  typedef enum int {
    ABORT_NONE,
    ABORT_IDLE,
    ABORT_START,
    ABORT_ORDERED,
    ABORT_HEADER,
    ABORT_LOCK
  } abort_kind_t;

  typedef enum int {
    CLASS_IN_ORDER,
    CLASS_DUPLICATE,
    CLASS_GAP,
    CLASS_BAD_CHECK
  } frame_class_t;

  typedef enum int {
    EXPECT_ANY,
    EXPECT_ACK,
    EXPECT_NACK,
    EXPECT_NONE
  } expect_kind_t;

  // run settings used by the classes
  realtime core_period = 0.888889;
  bit latency_enforced = 1;
  bit nack_forbidden = 0;
  int deadline_cycles = ACK_LIMIT;
  int ack_latency_max = 0;
  int xoff_latency_max = -1;
  int nack_total = 0;
  int message_total = 0;
  bit bench_failed = 0;
  bit trace = 0;
  int frame_tag = 1;

  // With +priority_tally a priority miss is counted and the run goes on
  bit priority_tally = 0;
  int priority_misses = 0;

  // Hold-off of 1,024 core cycles after a core reset or a port start, in
  // which every data frame is dropped with no message. The partners send no
  // data frame until a margin after it. Both can be set with
  // +restart_holdoff_cycles=N and +restart_holdoff_margin_cycles=N.
  int restart_holdoff_cycles = 1024;
  int restart_holdoff_margin_cycles = 128;

  // CRC-32 of IEEE 802.3, reflected
  bit [31:0] crc_table[256];

  typedef class rxb_frame;

  // Functions kept out of line, so that callers in the bench stay small
  class rxb_lib;
    static function void bench_fail(string reason);
      if (!bench_failed) begin
        bench_failed = 1;
        $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
        $error("BENCH FAIL %s", reason);
      end
      $finish;
    endfunction

    static function void priority_miss(string reason);
      if (!priority_tally) begin
        bench_fail(reason);
      end else begin
        priority_misses++;
        $display("PRIORITY MISS %s (at %0.3f ns)", reason, $realtime);
      end
    endfunction

    static function int cycles_between(realtime from_time, realtime to_time);
      return int'($ceil((to_time - from_time) / core_period - 0.001));
    endfunction

    static function bit on_send(int mask, int number);
      return number < 32 && mask[number];
    endfunction

    static function int seq_distance(int to_seq, int from_seq);
      return (to_seq - from_seq) & 16'hFFFF;
    endfunction

    static function void crc_setup();
      for (int i = 0; i < 256; i++) begin
        bit [31:0] value;
        value = i;
        for (int k = 0; k < 8; k++) value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
        crc_table[i] = value;
      end
    endfunction

    static function bit [31:0] crc_step(bit [31:0] crc, byte unsigned data);
      return crc_table[(crc ^ data) & 8'hFF] ^ (crc >> 8);
    endfunction

    static function rxb_frame new_data_frame(int port, int length, int pcp, int default_prio);
      rxb_frame frame;
      bit [31:0] state;
      frame = new();
      frame.port = port;
      frame.length = length;
      frame.tag = frame_tag++;
      frame.bytes = new[length];
      state = frame.tag * 32'h9E3779B1 + port;
      for (int i = 0; i < length; i++) begin
        state = state * 32'd1664525 + 32'd1013904223;
        frame.bytes[i] = state[31:24];
      end

      // fill the header
      if (length >= 18) begin
        frame.bytes[0] = 8'h02;
        frame.bytes[1] = 8'h00;
        frame.bytes[2] = 8'h5A;
        frame.bytes[3] = 8'h00;
        frame.bytes[4] = 8'h00;
        frame.bytes[5] = 8'(port);
        frame.bytes[6] = 8'h02;
        frame.bytes[7] = 8'h00;
        for (int k = 0; k < 4; k++) frame.bytes[8 + k] = frame.tag[8 * (3 - k) +: 8];
        if (pcp >= 0) begin
          frame.bytes[12] = 8'h81;
          frame.bytes[13] = 8'h00;
          frame.bytes[14] = {3'(pcp), 5'h00};
          frame.bytes[15] = 8'(frame.tag);
          frame.bytes[16] = 8'h88;
          frame.bytes[17] = 8'hB5;
        end else begin
          frame.bytes[12] = 8'h88;
          frame.bytes[13] = 8'hB5;
        end
      end
      frame.prio = (pcp >= 0) ? pcp : default_prio;
      frame.seal();
      return frame;
    endfunction

    static function rxb_frame new_control_frame(int port, bit [15:0] opcode, byte unsigned params[$], int length);
      rxb_frame frame;
      frame = new();
      frame.port = port;
      frame.length = length;
      frame.tag = frame_tag++;
      frame.control = 1;
      frame.bytes = new[length];
      foreach (frame.bytes[i]) frame.bytes[i] = 8'h00;
      frame.bytes[0] = 8'h01;
      frame.bytes[1] = 8'h80;
      frame.bytes[2] = 8'hC2;
      frame.bytes[5] = 8'h01;
      frame.bytes[6] = 8'h02;
      frame.bytes[11] = 8'(port);
      frame.bytes[12] = 8'h88;
      frame.bytes[13] = 8'h08;
      frame.bytes[14] = opcode[15:8];
      frame.bytes[15] = opcode[7:0];
      foreach (params[i]) if (16 + i < length - 4) frame.bytes[16 + i] = params[i];
      frame.seal();
      return frame;
    endfunction

    static function rxb_frame new_pause_frame(int port, int quanta);
      byte unsigned params[$];
      params.push_back(8'(quanta >> 8));
      params.push_back(8'(quanta));
      return new_control_frame(port, 16'h0001, params, 64);
    endfunction

    static function rxb_frame new_pfc_frame(int port, bit [7:0] enable, int quanta[8]);
      byte unsigned params[$];
      params.push_back(8'h00);
      params.push_back(enable);
      for (int i = 0; i < 8; i++) begin
        params.push_back(8'(quanta[i] >> 8));
        params.push_back(8'(quanta[i]));
      end
      return new_control_frame(port, 16'h0101, params, 64);
    endfunction
  endclass

  function automatic void bench_fail(string reason);
    rxb_lib::bench_fail(reason);
  endfunction

  function automatic void priority_miss(string reason);
    rxb_lib::priority_miss(reason);
  endfunction

  function automatic int cycles_between(realtime from_time, realtime to_time);
    return rxb_lib::cycles_between(from_time, to_time);
  endfunction

  function automatic bit on_send(int mask, int number);
    return rxb_lib::on_send(mask, number);
  endfunction

  function automatic int seq_distance(int to_seq, int from_seq);
    return rxb_lib::seq_distance(to_seq, from_seq);
  endfunction

  function automatic void crc_setup();
    rxb_lib::crc_setup();
  endfunction

  function automatic bit [31:0] crc_step(bit [31:0] crc, byte unsigned data);
    return rxb_lib::crc_step(crc, data);
  endfunction

  // Frame bytes, destination address through FCS
  class rxb_frame;
    int port;
    int seq;
    int prio;
    int length;
    int tag;
    bit control;
    bit illegal;
    bit scripted;
    byte unsigned bytes[];
    int cells;

    // faults by send number (bit 0 is the first send)
    bit skip_first;
    int fcs_bad_sends;
    int seq_bad_sends;
    int abort_sends;
    abort_kind_t abort_kind;
    int abort_block;
    int drop_acks;
    int refuse_sends;

    int sends;
    realtime first_time;
    bit acked;
    realtime acked_time;
    bit delivered;

    function void seal();
      bit [31:0] crc;
      int body;
      body = length - 4;
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < body; i++) crc = crc_step(crc, bytes[i]);
      crc = ~crc;
      for (int k = 0; k < 4; k++) if (body + k >= 0) bytes[body + k] = crc[8 * k +: 8];
      cells = (body <= 0) ? 1 : (((body > MAX_LENGTH ? MAX_LENGTH : body) + 63) / 64);
      illegal = (length < 64) || (length > MAX_LENGTH);
    endfunction

    function string describe();
      return $sformatf("port %0d seq %0d prio %0d length %0d tag %0d", port, seq, prio, length, tag);
    endfunction
  endclass

  // Build a data frame; pcp below zero sends it untagged
  function automatic rxb_frame new_data_frame(int port, int length, int pcp, int default_prio);
    return rxb_lib::new_data_frame(port, length, pcp, default_prio);
  endfunction

  // Build a MAC control frame with a given opcode and parameter bytes
  function automatic rxb_frame new_control_frame(int port, bit [15:0] opcode, byte unsigned params[$], int length);
    return rxb_lib::new_control_frame(port, opcode, params, length);
  endfunction

  function automatic rxb_frame new_pause_frame(int port, int quanta);
    return rxb_lib::new_pause_frame(port, quanta);
  endfunction

  function automatic rxb_frame new_pfc_frame(int port, bit [7:0] enable, int quanta[8]);
    return rxb_lib::new_pfc_frame(port, enable, quanta);
  endfunction

  // One transmission of a frame
  class rxb_send;
    rxb_frame frame;
    int seq;
    bit fcs_bad;
    bit seq_bad;
    abort_kind_t abort_kind;
    bit may_nack;
    bit expect_refuse;
    bit rewind_race;
    bit uncertain;
    bit ended;
    bit answered;
    int start_lane = -1;
    expect_kind_t expect_kind;
    int expect_seq;
    realtime t_start;
    realtime t_first;
    realtime t_end;
    realtime t_answer;
    realtime cell_times[$];
  endclass

  typedef class rxb_retry_model;
  typedef class rxb_scoreboard;

  // Link partner with a replay buffer, feeding one PCS lane
  class rxb_partner;
    int port;
    int next_seq;
    rxb_frame replay[$];
    int pointer;
    rxb_frame fresh[$];
    rxb_send scripted[$];
    rxb_frame control[$];
    int window = 48;
    realtime timeout = 300.0;
    realtime holdoff = 0.0;
    realtime hold_until = 0.0;
    realtime last_activity = 0.0;
    bit hold;
    bit may_nack;
    bit uncertain_sends;
    rxb_frame empty_frame;
    int empty_count;
    int empty_seq;
    bit empty_numbered;
    rxb_send empty_sent[$];
    int deficit;
    int extra_idle;
    byte unsigned filler = 8'h07;
    int sent_frames;
    int replays;
    int timeouts;
    int nacks_seen;
    int acks_dropped;

    bit [65:0] blocks[$];
    byte marks[$];
    rxb_send owners[$];
    rxb_send enders[$];
    rxb_send pending_end;
    rxb_send current;
    rxb_send last_control;

    rxb_retry_model model;
    rxb_scoreboard board;

    function new(int port_number);
      port = port_number;
      next_seq = 0;
    endfunction

    // Keep the null test in its own expression, because Verilator 5.046
    // dropped it when it was joined with the count test.
    function bit idle();
      bit quiet;
      quiet = fresh.size() == 0 && replay.size() == 0 && scripted.size() == 0 && control.size() == 0
              && current == null;
      return quiet && empty_count == 0;
    endfunction

    function void push(bit [65:0] block, byte mark, rxb_send owner, rxb_send ender);
      if (ender == null && pending_end != null) begin
        ender = pending_end;
        pending_end = null;
      end
      blocks.push_back(block);
      marks.push_back(mark);
      owners.push_back(owner);
      enders.push_back(ender);
    endfunction

    function bit [65:0] control_block(bit [7:0] kind, byte unsigned payload[7]);
      return {payload[6], payload[5], payload[4], payload[3], payload[2], payload[1], payload[0], kind, 2'b10};
    endfunction

    // Fill idle blocks with the control character 0x07 rather than zero, so
    // that a byte past the end of a frame shows if it reaches the FCS check.
    function void push_idle(byte mark = 0);
      byte unsigned payload[7];
      foreach (payload[i]) payload[i] = filler;
      push(control_block(BLOCK_IDLE, payload), mark, null, null);
    endfunction

    // Put the start block of a send in the block of the cycle it asks for
    function void align(rxb_send send);
      if (send.start_lane >= 0 && blocks.size() % 2 != send.start_lane) push_idle();
    endfunction

    function byte unsigned wire_byte(rxb_send send, int index);
      byte unsigned value;
      value = send.frame.bytes[index];
      if (send.fcs_bad && index == send.frame.length - 1) value = value ^ 8'h5A;
      return value;
    endfunction

    // Encode one transmission as start, data and terminate blocks
    function void encode(rxb_send send);
      rxb_frame frame;
      byte unsigned preamble[7];
      byte unsigned word[8];
      byte unsigned tail[7];
      bit [7:0] terminate_types[8];
      int full;
      int rest;
      int used;
      bit [65:0] block;

      terminate_types = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
      frame = send.frame;
      full = frame.length / 8;
      rest = frame.length % 8;
      used = 16 + 8 * full;

      // preamble with the sequence number and its complement
      if (frame.control) begin
        for (int i = 0; i < 4; i++) preamble[i] = 8'h55;
      end else begin
        preamble[0] = send.seq[15:8];
        preamble[1] = send.seq[7:0];
        preamble[2] = ~send.seq[15:8];
        preamble[3] = ~send.seq[7:0];
      end
      if (send.seq_bad) preamble[3] = preamble[3] ^ 8'h10;
      preamble[4] = 8'h55;
      preamble[5] = 8'h55;
      preamble[6] = 8'hD5;
      align(send);
      push(control_block(BLOCK_START, preamble), MARK_START, send, null);

      for (int b = 0; b < full; b++) begin
        byte mark;
        if (send.abort_kind != ABORT_NONE && b == send.frame.abort_block) begin
          push_abort(send);
          return;
        end
        for (int k = 0; k < 8; k++) word[k] = wire_byte(send, 8 * b + k);
        block = {word[7], word[6], word[5], word[4], word[3], word[2], word[1], word[0], 2'b01};
        mark = 0;
        if (b == 0) mark |= MARK_FIRST;
        if (b % 8 == 0) mark |= MARK_CELL;
        push(block, mark, send, null);
      end

      for (int k = 0; k < 7; k++) tail[k] = (k < rest) ? wire_byte(send, 8 * full + k) : filler;
      push(control_block(terminate_types[rest], tail), (full == 0) ? MARK_FIRST : 8'h00, send, send);

      // keep 20 bytes of preamble and gap on average
      deficit += frame.length + 20 - used;
      while (deficit >= 8) begin
        push_idle();
        deficit -= 8;
      end
      for (int i = 0; i < extra_idle; i++) push_idle();
    endfunction

    // Start and terminate with no byte between, one frame a cycle
    function void encode_empty(rxb_send send);
      byte unsigned preamble[7];
      byte unsigned tail[7];
      foreach (tail[i]) tail[i] = filler;
      preamble[0] = send.seq[15:8];
      preamble[1] = send.seq[7:0];
      preamble[2] = ~send.seq[15:8];
      preamble[3] = ~send.seq[7:0];
      preamble[4] = 8'h55;
      preamble[5] = 8'h55;
      preamble[6] = 8'hD5;
      push(control_block(BLOCK_START, preamble), MARK_START, send, null);
      push(control_block(8'h87, tail), MARK_FIRST, send, send);
    endfunction

    function void push_abort(rxb_send send);
      byte unsigned filler[7];
      foreach (filler[i]) filler[i] = 8'h00;
      case (send.abort_kind)
        ABORT_IDLE: push(control_block(BLOCK_IDLE, filler), 0, send, send);
        ABORT_ORDERED: push(control_block(BLOCK_ORDERED, filler), 0, send, send);
        ABORT_HEADER: push({64'hA5A5_0F0F_3C3C_9696, 2'b11}, 0, send, send);
        ABORT_LOCK: begin
          push(control_block(BLOCK_IDLE, filler), MARK_LOCK_LOW, send, send);
          for (int i = 0; i < 7; i++) push_idle(MARK_LOCK_LOW);
        end
        default: begin
          // the next start block ends this frame
          pending_end = send;
          return;
        end
      endcase
      for (int i = 0; i < 2; i++) push_idle();
    endfunction

    function rxb_send new_send(rxb_frame frame, int seq);
      rxb_send send;
      send = new();
      send.frame = frame;
      send.seq = seq;
      send.may_nack = may_nack;
      send.abort_kind = ABORT_NONE;
      if (on_send(frame.fcs_bad_sends, frame.sends)) send.fcs_bad = 1;
      if (on_send(frame.seq_bad_sends, frame.sends)) send.seq_bad = 1;
      if (on_send(frame.abort_sends, frame.sends)) send.abort_kind = frame.abort_kind;
      if (on_send(frame.refuse_sends, frame.sends)) send.expect_refuse = 1;
      if (uncertain_sends) send.uncertain = 1;
      frame.sends++;
      sent_frames++;
      return send;
    endfunction

    // Choose what goes on the wire next
    function void fill(realtime now);
      rxb_frame frame;
      rxb_send send;

      if (hold || now < hold_until) begin
        push_idle();
        return;
      end
      if (control.size() > 0) begin
        frame = control.pop_front();
        send = new_send(frame, 16'h5555);
        last_control = send;
        encode(send);
        return;
      end
      if (scripted.size() > 0) begin
        send = scripted.pop_front();
        sent_frames++;
        encode(send);
        return;
      end
      if (empty_count > 0) begin
        send = new();
        send.frame = empty_frame;
        send.seq = empty_seq;
        send.abort_kind = ABORT_NONE;
        empty_count--;
        sent_frames++;
        encode_empty(send);
        if (empty_numbered) begin
          empty_sent.push_back(send);
          empty_seq = (empty_seq + 1) & 16'hFFFF;
        end
        return;
      end
      if (pointer < replay.size()) begin
        frame = replay[pointer];
        pointer++;
        replays++;
        encode(new_send(frame, frame.seq));
        return;
      end
      while (fresh.size() > 0 && replay.size() < window) begin
        frame = fresh.pop_front();
        frame.seq = next_seq;
        next_seq = (next_seq + 1) & 16'hFFFF;
        replay.push_back(frame);
        pointer = replay.size();
        board.expect_frame(frame);
        if (frame.skip_first) begin
          frame.skip_first = 0;
          frame.sends++;
          continue;
        end
        encode(new_send(frame, frame.seq));
        return;
      end
      if (replay.size() > 0 && now - last_activity > timeout) begin
        pointer = 0;
        timeouts++;
        last_activity = now;
        frame = replay[pointer];
        pointer++;
        replays++;
        encode(new_send(frame, frame.seq));
        return;
      end
      push_idle();
    endfunction

    // Two blocks for one rx_clk cycle
    function void cycle(realtime now, output bit [131:0] data, output bit lock);
      lock = 1;
      while (blocks.size() < 2) fill(now);
      for (int i = 0; i < 2; i++) begin
        bit [65:0] block;
        byte mark;
        rxb_send owner;
        rxb_send ender;
        block = blocks.pop_front();
        mark = marks.pop_front();
        owner = owners.pop_front();
        ender = enders.pop_front();
        data[66 * i +: 66] = block;
        if ((mark & MARK_LOCK_LOW) != 0) lock = 0;
        if (owner != null) begin
          if ((mark & MARK_START) != 0) begin
            owner.t_start = now;
            current = owner;
          end
          if ((mark & MARK_FIRST) != 0) begin
            owner.t_first = now;
            owner.frame.first_time = now;
          end
          if ((mark & MARK_CELL) != 0) owner.cell_times.push_back(now);
        end
        if (ender != null && !ender.ended) begin
          ender.ended = 1;
          ender.t_end = now;
          last_activity = now;
          model.frame_end(ender);
          if (current == ender) current = null;
        end
      end
    endfunction

    // Cut the wire: the transmission in flight ends now and may be lost
    function void disrupt(realtime now);
      if (current != null && !current.ended) begin
        current.ended = 1;
        current.uncertain = 1;
        current.t_end = now;
        model.frame_end(current);
      end
      if (pending_end != null && !pending_end.ended) begin
        pending_end.ended = 1;
        pending_end.uncertain = 1;
        pending_end.t_end = now;
        model.frame_end(pending_end);
      end
      current = null;
      pending_end = null;
      blocks.delete();
      marks.delete();
      owners.delete();
      enders.delete();
      deficit = 0;
      hold = 1;
    endfunction

    // The transmission in flight may be cut from now on, its blocks go on
    function void cut_current(realtime now);
      if (current != null && !current.ended) begin
        current.ended = 1;
        current.uncertain = 1;
        current.t_end = now;
        model.frame_end(current);
      end
    endfunction

    // Start again from the oldest frame not acknowledged
    function void resume(realtime now);
      pointer = 0;
      hold = 0;
      hold_until = 0.0;
      last_activity = now;
    endfunction

    function int find(int seq);
      foreach (replay[i]) if (replay[i].seq == seq) return i;
      return -1;
    endfunction

    function void retire(int count);
      repeat (count) void'(replay.pop_front());
      pointer = (pointer > count) ? pointer - count : 0;
    endfunction

    function void on_message(bit nack, int seq, realtime now);
      int index;
      last_activity = now;
      index = find(seq);
      if (!nack) begin
        if (index < 0) return;
        if (replay[index].drop_acks > 0) begin
          replay[index].drop_acks--;
          acks_dropped++;
          return;
        end
        retire(index + 1);
      end else begin
        nacks_seen++;
        if (index < 0) return;
        retire(index);
        pointer = 0;
        hold_until = now + holdoff;
      end
    endfunction
  endclass

  // Fabric side: every partner frame once, in order, with its bytes
  class rxb_scoreboard;
    int port;
    rxb_frame expected[PRIOS][$];
    rxb_frame errored_allowed[$];
    int good[PRIOS];
    longint good_bytes[PRIOS];
    int errored[PRIOS];
    int errored_unclaimed[PRIOS];
    int errored_unmatched[PRIOS];
    int cells[PRIOS];
    realtime eop_times[$];
    int delivered_frames;
    bit errored_forbidden;
    bit strict_check;

    bit in_frame;
    int frame_prio;
    int beats;
    byte unsigned received[$];
    realtime offer_time;
    bit offered;
    bit stalled;
    bit [127:0] last_data;
    bit [4:0] last_bytes;
    bit [2:0] last_prio;
    bit [2:0] last_flags;
    realtime enable_low_last[PRIOS];
    realtime enable_high_last[PRIOS];
    realtime offer_low_last[PRIOS];
    realtime offer_high_last[PRIOS];

    function new(int port_number);
      port = port_number;
    endfunction

    function void expect_frame(rxb_frame frame);
      if (frame.control) return;
      expected[frame.prio].push_back(frame);
    endfunction

    function int pending_total();
      int total;
      total = 0;
      for (int i = 0; i < PRIOS; i++) total += expected[i].size();
      return total;
    endfunction

    // Core reset: the buffer is lost and a frame being read ends without eop
    function void core_reset();
      in_frame = 0;
      offered = 0;
      stalled = 0;
      received.delete();
      for (int i = 0; i < PRIOS; i++) begin
        good[i] = 0;
        good_bytes[i] = 0;
        errored[i] = 0;
        cells[i] = 0;
      end
    endfunction

    function void acked(rxb_frame frame, realtime now);
      if (frame.acked) return;
      frame.acked = 1;
      frame.acked_time = now;
      if (!frame.illegal) cells[frame.prio] += frame.cells;
    endfunction

    function bit prefix_matches(rxb_frame frame, int count);
      if (count > frame.length) return 0;
      for (int i = 0; i < count; i++) if (received[i] != frame.bytes[i]) return 0;
      return 1;
    endfunction

    function void good_frame(realtime now);
      rxb_frame frame;
      int stored;
      if (expected[frame_prio].size() == 0)
        bench_fail($sformatf("fab%0d: good frame of %0d bytes at priority %0d with none due", port, received.size(),
                             frame_prio));
      frame = expected[frame_prio][0];
      stored = frame.length - 4;
      if (frame.illegal)
        bench_fail($sformatf("fab%0d: good frame where errored %s was due", port, frame.describe()));
      if (received.size() != stored || !prefix_matches(frame, stored)) begin
        for (int i = 1; i < expected[frame_prio].size(); i++)
          if (received.size() == expected[frame_prio][i].length - 4 && prefix_matches(expected[frame_prio][i], received.size()))
            bench_fail($sformatf("fab%0d: %s delivered ahead of %s", port, expected[frame_prio][i].describe(),
                                 frame.describe()));
        bench_fail($sformatf("fab%0d: frame of %0d bytes does not match %s", port, received.size(), frame.describe()));
      end
      void'(expected[frame_prio].pop_front());
      frame.delivered = 1;
      good[frame_prio]++;
      good_bytes[frame_prio] += frame.length;
      cells[frame_prio] -= frame.cells;
      eop_times.push_back(now);
      delivered_frames++;
    endfunction

    // check the beats of an errored runt
    function void check_short(rxb_frame frame);
      int due;
      if (frame.length >= 64) return;
      due = (frame.length <= 20) ? 1 : (frame.length - 4 + 15) / 16;
      if (beats != due)
        bench_fail($sformatf("fab%0d: errored %s came in %0d beats, expected %0d", port, frame.describe(), beats, due));
    endfunction

    function void errored_frame();
      int limit;
      if (errored_forbidden)
        bench_fail($sformatf("fab%0d: errored frame at priority %0d in a run without errors", port, frame_prio));
      errored[frame_prio]++;
      limit = expected[frame_prio].size();
      if (limit > 24) limit = 24;
      for (int i = 0; i < limit; i++) begin
        rxb_frame frame;
        frame = expected[frame_prio][i];
        if (prefix_matches(frame, received.size())) begin
          if (i == 0 && frame.illegal) begin
            void'(expected[frame_prio].pop_front());
            frame.delivered = 1;
            check_short(frame);
          end else begin
            errored_unclaimed[frame_prio]++;
          end
          return;
        end
      end
      foreach (errored_allowed[i]) begin
        if (errored_allowed[i].prio == frame_prio && prefix_matches(errored_allowed[i], received.size())) begin
          errored_unclaimed[frame_prio]++;
          return;
        end
      end

      // the bytes stored for an aborted frame are not defined
      errored_unmatched[frame_prio]++;
    endfunction

    // whole cycles from an edge back to the offer
    function int cycles_before(realtime offer, realtime when);
      return int'((offer - when) / core_period);
    endfunction

    // A frame first offered in cycle t may follow pri_en and the queues of any
    // cycle from t - CHOICE_WINDOW to t, whatever ready did. A higher priority
    // whose frame was ACKed by then and whose bit stayed set through the window
    // must go first, and the frame's own bit must be set in one of its cycles.
    function void check_priority(realtime offer);
      for (int j = frame_prio + 1; j < PRIOS; j++) begin
        if (expected[j].size() == 0) continue;
        if (!expected[j][0].acked || cycles_before(offer, expected[j][0].acked_time) < CHOICE_WINDOW) continue;
        if (cycles_before(offer, offer_low_last[j]) <= CHOICE_WINDOW) continue;
        priority_miss($sformatf("fab%0d: priority %0d started while %s waited", port, frame_prio,
                                expected[j][0].describe()));
        break;
      end
      if (cycles_before(offer, offer_high_last[frame_prio]) > CHOICE_WINDOW)
        priority_miss($sformatf("fab%0d: priority %0d started while its pri_en bit was clear", port, frame_prio));
    endfunction

    function void beat(bit valid, bit ready, bit [127:0] data, bit sop, bit eop, bit err, bit [4:0] count,
                       bit [2:0] prio, bit [7:0] enable, realtime now);
      for (int j = 0; j < PRIOS; j++) begin
        if (enable[j]) enable_high_last[j] = now;
        else enable_low_last[j] = now;
      end

      // hold rule
      if (stalled) begin
        if (!valid || data != last_data || {sop, eop, err} != last_flags || count != last_bytes || prio != last_prio)
          bench_fail($sformatf("fab%0d: beat changed before it moved", port));
      end
      stalled = valid && !ready;
      last_data = data;
      last_flags = {sop, eop, err};
      last_bytes = count;
      last_prio = prio;
      if (valid && !offered) begin
        offered = 1;
        offer_time = now;
        if (!in_frame) begin
          offer_low_last = enable_low_last;
          offer_high_last = enable_high_last;
        end
      end
      if (!(valid && ready)) return;
      offered = 0;

      // beat moves
      if (!in_frame) begin
        if (!sop) bench_fail($sformatf("fab%0d: first beat of a frame without sop", port));
        in_frame = 1;
        frame_prio = prio;
        beats = 0;
        received.delete();
        if (strict_check) check_priority(offer_time);
      end else begin
        if (sop) bench_fail($sformatf("fab%0d: sop inside a frame", port));
        if (prio != frame_prio) bench_fail($sformatf("fab%0d: priority changed inside a frame", port));
      end
      beats++;
      if (eop && err) begin
        errored_frame();
        in_frame = 0;
        return;
      end
      if (count < 1 || count > 16 || (!eop && count != 16))
        bench_fail($sformatf("fab%0d: beat with %0d bytes (eop %0d)", port, count, eop));
      for (int k = 0; k < count; k++) received.push_back(data[8 * k +: 8]);
      if (received.size() > MAX_LENGTH) bench_fail($sformatf("fab%0d: frame longer than %0d bytes", port, MAX_LENGTH));
      if (eop) begin
        good_frame(now);
        in_frame = 0;
      end
    endfunction
  endclass

  // Retry rules of one port, checked against every frame end
  class rxb_retry_model;
    int port;
    bit synced;
    bit waiting;
    int expected;
    int nacked;
    rxb_send pending[$];
    rxb_scoreboard board;
    int acks;
    int nacks;
    int ends[PRIOS];
    int ends_uncertain[PRIOS];
    int drops[PRIOS];
    int credits[PRIOS];
    int abort_credits[PRIOS];
    int latency_max;
    realtime holdoff_begin = -1.0;
    realtime holdoff_end = -1.0;

    function new(int port_number);
      port = port_number;
    endfunction

    function void start_holdoff(realtime now);
      holdoff_begin = now;
      holdoff_end = now + restart_holdoff_cycles * core_period;
    endfunction

    function bit in_holdoff(rxb_send send);
      return !send.frame.control && send.t_start >= holdoff_begin && send.t_start < holdoff_end;
    endfunction

    function void frame_end(rxb_send send);
      if (trace)
        $display("[%0.1f ns] trace p%0d end seq %0d len %0d fcs_bad %0d seq_bad %0d abort %s uncertain %0d control %0d",
                 $realtime, port, send.seq, send.frame.length, send.fcs_bad, send.seq_bad, send.abort_kind.name(),
                 send.uncertain, send.frame.control);
      pending.push_back(send);
    endfunction

    function frame_class_t classify(rxb_send send);
      int distance;
      if (send.seq_bad) return CLASS_BAD_CHECK;
      if (!synced) return CLASS_IN_ORDER;
      distance = seq_distance(send.seq, expected);
      if (distance == 0) return CLASS_IN_ORDER;
      if (distance < 32768) return CLASS_GAP;
      return CLASS_DUPLICATE;
    endfunction

    // A frame of four bytes or fewer counts as a CRC error
    function bit good(rxb_send send);
      if (send.frame.length <= 4) return 0;
      return !send.fcs_bad && send.abort_kind == ABORT_NONE;
    endfunction

    function void count_end(rxb_send send, bit dropped);
      int prio;
      prio = send.frame.prio;
      if (send.uncertain) begin
        ends_uncertain[prio]++;
        credits[prio]++;
        abort_credits[prio]++;
        return;
      end
      ends[prio]++;
      if (dropped) drops[prio]++;
    endfunction

    function void check_expectation(rxb_send send, expect_kind_t kind, int seq);
      if (send.expect_kind == EXPECT_ANY) return;
      if (send.expect_kind != kind || (kind != EXPECT_NONE && send.expect_seq != seq))
        bench_fail($sformatf("tx%0d: frame seq %0d gave %s %0d, the case expects %s %0d", port, send.seq, kind.name(),
                             seq, send.expect_kind.name(), send.expect_seq));
    endfunction

    function bit try_message(rxb_send send, bit nack, int seq, realtime now);
      frame_class_t kind;
      if (send.frame.control) return 0;
      kind = classify(send);
      case (kind)
        CLASS_IN_ORDER: begin
          if (waiting && send.seq != nacked) return 0;
          if (!nack && seq == send.seq && good(send) && !send.expect_refuse) begin
            synced = 1;
            waiting = 0;
            expected = (send.seq + 1) & 16'hFFFF;
            board.acked(send.frame, now);
            count_end(send, 0);
            check_expectation(send, EXPECT_ACK, seq);
            return 1;
          end
          if (nack && seq == send.seq && (!good(send) || send.may_nack || send.uncertain || send.expect_refuse)) begin
            synced = 1;
            waiting = 1;
            nacked = send.seq;
            expected = send.seq;
            credits[send.frame.prio]++;
            if (send.abort_kind != ABORT_NONE) abort_credits[send.frame.prio]++;
            count_end(send, 0);
            check_expectation(send, EXPECT_NACK, seq);
            return 1;
          end
          return 0;
        end
        CLASS_DUPLICATE: begin
          if (!nack && seq == ((expected - 1) & 16'hFFFF) && (good(send) || send.uncertain)) begin
            count_end(send, 1);
            check_expectation(send, EXPECT_ACK, seq);
            return 1;
          end
          return 0;
        end
        default: begin
          if (synced && !waiting && nack && seq == expected) begin
            waiting = 1;
            nacked = expected;
            count_end(send, 1);
            check_expectation(send, EXPECT_NACK, seq);
            return 1;
          end
          return 0;
        end
      endcase
    endfunction

    function bit none_allowed(rxb_send send);
      frame_class_t kind;
      if (send.frame.control || send.uncertain || in_holdoff(send)) return 1;
      kind = classify(send);
      if (kind == CLASS_IN_ORDER) return 0;

      // A frame that passed the partition before a rewind set it back is
      // in order there, and the engine refuses it without a message.
      if (kind == CLASS_DUPLICATE) begin
        if (send.rewind_race) return 1;
        return !good(send);
      end
      if (kind == CLASS_BAD_CHECK && !synced) return 1;
      return waiting;
    endfunction

    // Only frame N is stored while waiting, so a silent frame stores nothing
    function void apply_none(rxb_send send);
      if (send.frame.control) return;

      // A frame dropped in the hold-off may count as dropped or not at all,
      // because the counters are not yet specified for it.
      if (in_holdoff(send) && !send.uncertain) begin
        ends_uncertain[send.frame.prio]++;
        check_expectation(send, EXPECT_NONE, 0);
        return;
      end
      count_end(send, 1);
      check_expectation(send, EXPECT_NONE, 0);
    endfunction

    function void on_message(bit nack, int seq, realtime launch);
      rxb_send send;
      int latency;
      message_total++;
      if (trace) $display("[%0.1f ns] trace p%0d %s %0d", $realtime, port, nack ? "NACK" : "ACK", seq);
      if (nack) begin
        nacks++;
        nack_total++;
        if (nack_forbidden) bench_fail($sformatf("tx%0d: NACK %0d in a run without errors", port, seq));
      end else begin
        acks++;
      end
      if (launch >= holdoff_begin && launch < holdoff_end) begin
        string waiting_frame;
        waiting_frame = "";
        if (pending.size() > 0) waiting_frame = $sformatf(", frame seq %0d waiting", pending[0].seq);
        bench_fail($sformatf("tx%0d: %s %0d %0d core cycles into the hold-off after a core reset or port start%s", port,
                             nack ? "NACK" : "ACK", seq, cycles_between(holdoff_begin, launch), waiting_frame));
      end
      forever begin
        if (pending.size() == 0)
          bench_fail($sformatf("tx%0d: %s %0d with no frame waiting for an answer", port, nack ? "NACK" : "ACK", seq));
        send = pending[0];
        if (launch >= send.t_end && try_message(send, nack, seq, launch)) begin
          void'(pending.pop_front());
          send.answered = 1;
          send.t_answer = launch;
          latency = cycles_between(send.t_end, launch);
          if (!send.uncertain) begin
            if (latency > latency_max) latency_max = latency;
            if (latency > ack_latency_max) ack_latency_max = latency;
            if (latency_enforced && latency > ACK_LIMIT)
              bench_fail($sformatf("tx%0d: %s %0d came %0d core cycles after the last block (limit %0d)", port,
                                   nack ? "NACK" : "ACK", seq, latency, ACK_LIMIT));
          end
          return;
        end
        if (none_allowed(send)) begin
          apply_none(send);
          void'(pending.pop_front());
          continue;
        end
        bench_fail($sformatf("tx%0d: %s %0d for frame seq %0d (synced %0d waiting %0d E %0d N %0d class %s fcs_bad %0d abort %s)",
                             port, nack ? "NACK" : "ACK", seq, send.seq, synced, waiting, expected, nacked,
                             classify(send).name(), send.fcs_bad, send.abort_kind.name()));
      end
    endfunction

    // Frames past their deadline either needed no answer or are misses
    function void tick(realtime now);
      rxb_send send;
      int limit;
      while (pending.size() > 0) begin
        send = pending[0];
        limit = send.uncertain ? UNCERTAIN_LIMIT : deadline_cycles;
        if (now - send.t_end <= (limit + 1) * core_period) return;
        if (!none_allowed(send))
          bench_fail($sformatf("tx%0d: no retry message for frame seq %0d within %0d core cycles (E %0d waiting %0d)",
                               port, send.seq, limit, expected, waiting));
        apply_none(send);
        void'(pending.pop_front());
      end
    endfunction

    // Frames in flight when a reset or stop hit may be lost whole
    function void disrupt(realtime now, realtime span);
      foreach (pending[i]) if (pending[i].t_end > now - span) pending[i].uncertain = 1;
    endfunction

    function void flush_pending();
      while (pending.size() > 0) begin
        rxb_send send;
        send = pending.pop_front();
        send.uncertain = 1;
        apply_none(send);
      end
    endfunction

    function void core_reset();
      flush_pending();
      synced = 0;
      waiting = 0;
      expected = 0;
      nacked = 0;
      for (int i = 0; i < PRIOS; i++) begin
        ends[i] = 0;
        ends_uncertain[i] = 0;
        drops[i] = 0;
      end
    endfunction

    function void port_start();
      flush_pending();
      synced = 0;
      waiting = 0;
    endfunction
  endclass

endpackage
