// Jesi-RXB top-level testbench

`timescale 1ns/1ps

module jesi_rxb_tb;
  import rxb_tb_pkg::*;

  // clocks and resets
  logic core_clk = 0;
  logic ring_clk = 0;
  logic rx_clk [PORTS] = '{default: 1'b0};
  logic core_rst_n = 1;
  logic ring_rst_n = 1;
  logic rx_rst_n [PORTS] = '{default: 1'b1};

  // PCS lanes and retry outputs
  logic [131:0] pcs_data [PORTS] = '{default: '0};
  logic pcs_lock [PORTS] = '{default: 1'b0};
  logic tx_ack_valid [PORTS];
  logic tx_ack_nack [PORTS];
  logic [15:0] tx_ack_seq [PORTS];
  logic [7:0] tx_xoff [PORTS];
  logic [7:0] tx_pause [PORTS];

  // fabric read ports
  logic fab_valid [PORTS];
  logic fab_ready [PORTS] = '{default: 1'b1};
  logic [127:0] fab_data [PORTS];
  logic fab_sop [PORTS];
  logic fab_eop [PORTS];
  logic fab_err [PORTS];
  logic [4:0] fab_bytes [PORTS];
  logic [2:0] fab_prio [PORTS];
  logic [7:0] fab_pri_en [PORTS] = '{default: 8'hFF};

  // ring and test
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  jesi_rxb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pcs0_data(pcs_data[0]),
    .pcs0_lock(pcs_lock[0]),
    .pcs1_data(pcs_data[1]),
    .pcs1_lock(pcs_lock[1]),
    .pcs2_data(pcs_data[2]),
    .pcs2_lock(pcs_lock[2]),
    .pcs3_data(pcs_data[3]),
    .pcs3_lock(pcs_lock[3]),
    .tx0_ack_valid(tx_ack_valid[0]),
    .tx0_ack_nack(tx_ack_nack[0]),
    .tx0_ack_seq(tx_ack_seq[0]),
    .tx0_xoff(tx_xoff[0]),
    .tx0_pause(tx_pause[0]),
    .tx1_ack_valid(tx_ack_valid[1]),
    .tx1_ack_nack(tx_ack_nack[1]),
    .tx1_ack_seq(tx_ack_seq[1]),
    .tx1_xoff(tx_xoff[1]),
    .tx1_pause(tx_pause[1]),
    .tx2_ack_valid(tx_ack_valid[2]),
    .tx2_ack_nack(tx_ack_nack[2]),
    .tx2_ack_seq(tx_ack_seq[2]),
    .tx2_xoff(tx_xoff[2]),
    .tx2_pause(tx_pause[2]),
    .tx3_ack_valid(tx_ack_valid[3]),
    .tx3_ack_nack(tx_ack_nack[3]),
    .tx3_ack_seq(tx_ack_seq[3]),
    .tx3_xoff(tx_xoff[3]),
    .tx3_pause(tx_pause[3]),
    .fab0_valid(fab_valid[0]),
    .fab0_ready(fab_ready[0]),
    .fab0_data(fab_data[0]),
    .fab0_sop(fab_sop[0]),
    .fab0_eop(fab_eop[0]),
    .fab0_err(fab_err[0]),
    .fab0_bytes(fab_bytes[0]),
    .fab0_prio(fab_prio[0]),
    .fab0_pri_en(fab_pri_en[0]),
    .fab1_valid(fab_valid[1]),
    .fab1_ready(fab_ready[1]),
    .fab1_data(fab_data[1]),
    .fab1_sop(fab_sop[1]),
    .fab1_eop(fab_eop[1]),
    .fab1_err(fab_err[1]),
    .fab1_bytes(fab_bytes[1]),
    .fab1_prio(fab_prio[1]),
    .fab1_pri_en(fab_pri_en[1]),
    .fab2_valid(fab_valid[2]),
    .fab2_ready(fab_ready[2]),
    .fab2_data(fab_data[2]),
    .fab2_sop(fab_sop[2]),
    .fab2_eop(fab_eop[2]),
    .fab2_err(fab_err[2]),
    .fab2_bytes(fab_bytes[2]),
    .fab2_prio(fab_prio[2]),
    .fab2_pri_en(fab_pri_en[2]),
    .fab3_valid(fab_valid[3]),
    .fab3_ready(fab_ready[3]),
    .fab3_data(fab_data[3]),
    .fab3_sop(fab_sop[3]),
    .fab3_eop(fab_eop[3]),
    .fab3_err(fab_err[3]),
    .fab3_bytes(fab_bytes[3]),
    .fab3_prio(fab_prio[3]),
    .fab3_pri_en(fab_pri_en[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  localparam realtime DRIVE_DELAY = 0.1;
  string test_name = "workload";
  realtime rx_period = 1.28;
  realtime ring_period = 4.0;
  realtime rx_phase [PORTS] = '{0.17, 0.53, 0.91, 1.13};
  bit clocks_ready = 0;
  bit rx_stop [PORTS] = '{default: 1'b0};
  longint core_cycles = 0;
  longint rx_edges [PORTS] = '{default: 0};
  longint ring_cycles = 0;

  // models
  rxb_partner partner [PORTS];
  rxb_retry_model model [PORTS];
  rxb_scoreboard board [PORTS];
  int default_prio [PORTS] = '{default: 0};
  bit [15:0] enable_value = 16'h000F;

  // monitor state
  bit monitors_on = 0;
  bit core_in_reset = 1;
  bit ring_in_reset = 1;
  bit port_down [PORTS] = '{default: 1'b0};
  int ready_percent [PORTS] = '{default: 100};
  int ready_every [PORTS] = '{default: 0};
  int ready_phase [PORTS] = '{default: 0};
  bit ready_next [PORTS] = '{default: 1'b1};
  bit [7:0] pri_en_next [PORTS] = '{default: 8'hFF};
  bit [7:0] pri_en_value [PORTS] = '{default: 8'hFF};
  bit pri_en_random [PORTS] = '{default: 1'b0};
  int pri_en_timer [PORTS] = '{default: 0};
  bit [7:0] xoff_seen [PORTS] = '{default: 8'h00};
  bit [7:0] pause_seen [PORTS] = '{default: 8'h00};
  realtime xoff_rise [PORTS][PRIOS];
  realtime pause_rise [PORTS][PRIOS];
  realtime pause_fall [PORTS][PRIOS];
  bit mirror_on = 0;

  // ring master
  typedef struct {
    bit [15:0] header;
    bit [15:0] address;
    bit [15:0] data;
    realtime first;
  } ring_packet_t;
  ring_packet_t ring_received[$];
  bit [15:0] ring_flits[$];
  realtime ring_flit_time;
  bit ring_monitor_on = 0;

  task automatic say(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endtask

  // Assert every reset just after time zero, ahead of the first clock edge at 0.3 ns. A reset that
  // is low from the start gives the synchronisers' asynchronous clears no edge, and they would keep
  // their power-up value up to the first clock edge.
  initial begin : power_on_reset
    #0.05;
    core_rst_n = 0;
    ring_rst_n = 0;
    rx_rst_n = '{default: 1'b0};
  end

  // Clocks

  initial begin : core_clock
    realtime origin;
    longint edges;
    wait (clocks_ready);
    origin = $realtime + 0.3;
    edges = 0;
    forever begin
      realtime next_edge;
      next_edge = origin + edges * core_period / 2.0;
      if (next_edge > $realtime) #(next_edge - $realtime);
      core_clk = ~core_clk;
      edges++;
    end
  end

  initial begin : ring_clock
    wait (clocks_ready);
    #1.7;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  for (genvar p = 0; p < PORTS; p++) begin : lane
    initial begin : rx_clock
      wait (clocks_ready);
      #(rx_phase[p]);
      forever begin
        #(rx_period / 2.0);
        if (!(rx_stop[p] && !rx_clk[p])) rx_clk[p] = ~rx_clk[p];
      end
    end

    // Drive two blocks a cycle, a little after the edge as the ring flits
    always @(posedge rx_clk[p]) begin
      bit [131:0] data;
      bit lock;
      rx_edges[p]++;
      if (partner[p] != null) begin
        partner[p].cycle($realtime, data, lock);
        #(DRIVE_DELAY);
        pcs_data[p] = data;
        pcs_lock[p] = lock;
      end
    end
  end

  // Outputs that the mirrored ports must share, cycle by cycle
  function automatic bit [29:0] mirror_state(int p);
    bit [11:0] beat;
    beat = fab_valid[p] ? {1'b1, fab_sop[p], fab_eop[p], fab_err[p], fab_err[p] ? 5'd0 : fab_bytes[p], fab_prio[p]} : '0;
    return {tx_ack_valid[p], tx_ack_valid[p] && tx_ack_nack[p], tx_xoff[p], tx_pause[p], beat};
  endfunction

  function automatic string mirror_text(int p);
    return $sformatf("ack %0d nack %0d xoff %02h pause %02h fab valid %0d sop %0d eop %0d err %0d bytes %0d prio %0d",
                     tx_ack_valid[p], tx_ack_nack[p], tx_xoff[p], tx_pause[p], fab_valid[p], fab_sop[p], fab_eop[p],
                     fab_err[p], fab_bytes[p], fab_prio[p]);
  endfunction

  // Core-side monitors and fabric control

  always @(posedge core_clk) begin
    realtime now;
    realtime launch;
    now = $realtime;
    launch = now - core_period;
    core_cycles++;

    if (monitors_on) begin
      for (int q = 0; q < PORTS; q++)
        board[q].beat(fab_valid[q], fab_ready[q], fab_data[q], fab_sop[q], fab_eop[q], fab_err[q], fab_bytes[q],
                      fab_prio[q], fab_pri_en[q], now);
      for (int p = 0; p < PORTS; p++) begin
        if (tx_ack_valid[p]) begin
          model[p].on_message(tx_ack_nack[p], 32'(tx_ack_seq[p]), launch);
          partner[p].on_message(tx_ack_nack[p], 32'(tx_ack_seq[p]), now);
        end
        model[p].tick(now);
      end

      // outputs idle while their domain is in reset or the port is down
      for (int p = 0; p < PORTS; p++) begin
        if ((core_in_reset || port_down[p]) && (tx_ack_valid[p] || tx_xoff[p] != 0 || tx_pause[p] != 0))
          bench_fail($sformatf("tx%0d outputs not idle (%s)", p, core_in_reset ? "core reset" : "port down"));
        if (core_in_reset && fab_valid[p]) bench_fail($sformatf("fab%0d_valid high in core reset", p));
      end

      // Ports 0 and 2, and 1 and 3, hold the same place in their groups. With the same
      // blocks on the same edges they must answer and deliver in the same cycles.
      if (mirror_on) begin
        for (int p = 0; p < 2; p++) begin
          if (mirror_state(p) != mirror_state(p + 2))
            bench_fail($sformatf("port %0d and port %0d differ with the same traffic: %s against %s", p, p + 2,
                                 mirror_text(p), mirror_text(p + 2)));
        end
      end

      // edges of xoff and pause
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < PRIOS; i++) begin
          if (tx_xoff[p][i] && !xoff_seen[p][i]) xoff_rise[p][i] = launch;
          if (tx_pause[p][i] && !pause_seen[p][i]) pause_rise[p][i] = launch;
          if (!tx_pause[p][i] && pause_seen[p][i]) pause_fall[p][i] = launch;
        end
        xoff_seen[p] = tx_xoff[p];
        pause_seen[p] = tx_pause[p];
      end
    end

    // choose the next fabric inputs
    for (int q = 0; q < PORTS; q++) begin
      bit ready;
      if (ready_every[q] > 0) begin
        ready_phase[q] = (ready_phase[q] + 1) % ready_every[q];
        ready = (ready_phase[q] == 0);
      end else begin
        ready = ($urandom_range(99, 0) < ready_percent[q]);
      end
      if (pri_en_random[q]) begin
        pri_en_timer[q]--;
        if (pri_en_timer[q] <= 0) begin
          bit [7:0] mask;
          for (int i = 0; i < PRIOS; i++) mask[i] = ($urandom_range(99, 0) < 80);
          pri_en_value[q] = mask;
          pri_en_timer[q] = $urandom_range(160, 40);
        end
      end
      ready_next[q] = ready;
      pri_en_next[q] = pri_en_value[q];
    end

    // drive them a little after the edge
    #(DRIVE_DELAY);
    for (int q = 0; q < PORTS; q++) begin
      fab_ready[q] = ready_next[q];
      fab_pri_en[q] = pri_en_next[q];
    end
  end

  // Ring monitor

  always @(posedge ring_clk) begin
    ring_cycles++;
    if (ring_in_reset && ring_monitor_on && ring_out_valid) bench_fail("ring_out_valid high in ring reset");
    if (trace && (ring_out_valid || ring_in_valid))
      $display("[%0.1f ns] trace ring in %0d %04h out %0d %04h rst %0d", $realtime, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data, ring_rst_n);
    if (ring_monitor_on && !ring_in_reset) begin
      if (ring_out_valid) begin
        if (ring_flits.size() == 0) ring_flit_time = $realtime - ring_period;
        ring_flits.push_back(ring_out_data);
        if (ring_flits.size() == 3) begin
          ring_packet_t packet;
          packet.header = ring_flits[0];
          packet.address = ring_flits[1];
          packet.data = ring_flits[2];
          packet.first = ring_flit_time;
          ring_received.push_back(packet);
          ring_flits.delete();
        end
      end else if (ring_flits.size() != 0) begin
        bench_fail($sformatf("ring packet of %0d flits (first 0x%04h)", ring_flits.size(), ring_flits[0]));
      end
    end
  end

  // Ring master

  // Drive ring flits a little after the edge, because Verilator lets a
  // nonblocking write right after the edge reach the design at that edge.
  task automatic ring_send(bit [15:0] header, bit [15:0] address, bit [15:0] data, output realtime sent);
    @(posedge ring_clk);
    #0.1;
    sent = $realtime;
    ring_in_valid = 1;
    ring_in_data = header;
    @(posedge ring_clk);
    #0.1;
    ring_in_data = address;
    @(posedge ring_clk);
    #0.1;
    ring_in_data = data;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  task automatic ring_receive(output ring_packet_t packet, input string what);
    int waited;
    waited = 0;
    while (ring_received.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) bench_fail($sformatf("ring: no answer to %s", what));
    end
    packet = ring_received.pop_front();
  endtask

  // Check one answer to a command of this node
  task automatic ring_check(bit write, bit [15:0] address, bit [15:0] data, bit error_expected, ring_packet_t packet);
    string what;
    what = $sformatf("%s 0x%04h", write ? "write" : "read", address);
    if (packet.header != {write, 1'b1, error_expected, 13'h0000} || packet.address != address)
      bench_fail($sformatf("ring: %s answered with header 0x%04h address 0x%04h", what, packet.header, packet.address));
    if (write && packet.data != data)
      bench_fail($sformatf("ring: %s answered with data 0x%04h", what, packet.data));
  endtask

  // One process serves every register access, which keeps the inlined
  // callers small for the C++ compiler.
  typedef struct {
    bit write;
    bit [15:0] address;
    bit [15:0] data;
    bit error_expected;
  } ring_request_t;
  ring_request_t ring_requests[$];
  int ring_tickets = 0;
  int ring_served = 0;
  bit [15:0] ring_result;

  initial begin : ring_server
    ring_request_t request;
    ring_packet_t packet;
    realtime sent;
    forever begin
      @(posedge ring_clk);
      if (ring_requests.size() > 0) begin
        request = ring_requests.pop_front();
        ring_send({request.write, 15'h0000}, request.address, request.data, sent);
        ring_receive(packet, "a command");
        ring_check(request.write, request.address, request.data, request.error_expected, packet);
        ring_result = packet.data;
        ring_served++;
      end
    end
  end

  task automatic ring_access(bit write, bit [15:0] address, bit [15:0] data, output bit [15:0] result,
                             input bit error_expected = 0);
    ring_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.error_expected = error_expected;
    ring_requests.push_back(request);
    ring_tickets++;
    ticket = ring_tickets;
    while (ring_served < ticket) @(posedge ring_clk);
    result = ring_result;
  endtask

  task automatic reg_read(bit [15:0] address, output bit [15:0] value);
    ring_access(0, address, 16'h0000, value);
  endtask

  task automatic reg_write(bit [15:0] address, bit [15:0] value);
    bit [15:0] unused;
    ring_access(1, address, value, unused);
  endtask

  task automatic reg_expect(bit [15:0] address, bit [15:0] value, bit [15:0] mask, string name);
    bit [15:0] seen;
    reg_read(address, seen);
    if ((seen & mask) != (value & mask))
      bench_fail($sformatf("register %s (0x%04h) reads 0x%04h, expected 0x%04h", name, address, seen & mask,
                           value & mask));
  endtask

  function automatic bit [15:0] counter_address(int p, int i, int k, int w);
    return REG_COUNTER + 16'(256 * p + 16 * i + 4 * k + w);
  endfunction

  task automatic read_counter(int p, int i, int k, int words, output longint value);
    bit [15:0] word;
    value = 0;
    for (int w = 0; w < words; w++) begin
      reg_read(counter_address(p, i, k, w), word);
      value |= longint'(word) << (16 * w);
    end
  endtask

  // Compare the counters of one port and priority with the model
  task automatic check_counters(int p, int i, int words);
    longint frames;
    longint bytes;
    longint errored;
    longint dropped;
    longint total;
    longint mask;
    mask = (words >= 3) ? 64'hFFFF_FFFF_FFFF : (words == 2 ? 64'hFFFF_FFFF : 64'hFFFF);
    read_counter(p, i, 0, words, frames);
    read_counter(p, i, 1, words, bytes);
    read_counter(p, i, 2, words > 2 ? 2 : words, errored);
    read_counter(p, i, 3, words > 2 ? 2 : words, dropped);
    if (frames != (board[p].good[i] & mask) || bytes != (board[p].good_bytes[i] & mask))
      bench_fail($sformatf("counters of port %0d priority %0d: %0d good frames of %0d bytes, model %0d of %0d", p, i,
                           frames, bytes, board[p].good[i], board[p].good_bytes[i]));
    if (errored != (board[p].errored[i] & mask))
      bench_fail($sformatf("counters of port %0d priority %0d: %0d errored frames, %0d delivered errored", p, i, errored,
                           board[p].errored[i]));
    total = frames + errored + dropped;
    if (total < model[p].ends[i] || total > model[p].ends[i] + model[p].ends_uncertain[i])
      bench_fail($sformatf("counters of port %0d priority %0d: %0d frames counted, model %0d to %0d", p, i, total,
                           model[p].ends[i], model[p].ends[i] + model[p].ends_uncertain[i]));
    if (model[p].ends_uncertain[i] == 0 && dropped < model[p].drops[i])
      bench_fail($sformatf("counters of port %0d priority %0d: %0d dropped, model at least %0d", p, i, dropped,
                           model[p].drops[i]));
    say($sformatf("counters p%0d i%0d: good %0d bytes %0d errored %0d dropped %0d", p, i, frames, bytes, errored,
                  dropped));
  endtask

  task automatic check_retry_registers(int p);
    bit [15:0] state;
    bit [15:0] expected;
    reg_read(REG_RETRY_STATE + 16'(2 * p), state);
    reg_read(REG_RETRY_EXPECTED + 16'(2 * p), expected);
    if (state[1:0] != {model[p].waiting, model[p].synced} || (model[p].synced && expected != 16'(model[p].expected)))
      bench_fail($sformatf("RETRY_STATE/EXPECTED of port %0d read %0h/%0d, model %0d%0d/%0d", p, state, expected,
                           model[p].waiting, model[p].synced, model[p].expected));
  endtask

  // Compare GROUP_CELLS and QUEUE_CELLS with the cells the model holds
  task automatic check_cell_counts(string when, int only_group = -1);
    for (int g = 0; g < 2; g++) begin
      int group_model;
      bit [15:0] value;
      if (only_group >= 0 && g != only_group) continue;
      group_model = 0;
      for (int p = 2 * g; p < 2 * g + 2; p++) begin
        for (int i = 0; i < PRIOS; i++) begin
          group_model += board[p].cells[i];
          reg_expect(REG_QUEUE_CELLS + 16'(8 * p + i), 16'(board[p].cells[i]), 16'h01FF,
                     $sformatf("QUEUE_CELLS p%0d i%0d %s", p, i, when));
        end
      end
      reg_read(REG_GROUP_CELLS + 16'(g), value);
      if (value[8:0] != 9'(group_model))
        bench_fail($sformatf("GROUP_CELLS%0d reads %0d, model %0d (%s)", g, value[8:0], group_model, when));
      say($sformatf("GROUP_CELLS%0d = %0d %s", g, group_model, when));
    end
  endtask

  // Traffic

  task automatic add_frames(int p, int count, int min_length, int max_length, int tagged_percent);
    for (int n = 0; n < count; n++) begin
      int length;
      int pcp;
      length = $urandom_range(max_length, min_length);
      pcp = ($urandom_range(99, 0) < tagged_percent) ? int'($urandom_range(7, 0)) : -1;
      partner[p].fresh.push_back(new_data_frame(p, length, pcp, default_prio[p]));
    end
  endtask

  function automatic rxb_frame add_frame(int p, int length, int pcp);
    rxb_frame frame;
    frame = new_data_frame(p, length, pcp, default_prio[p]);
    partner[p].fresh.push_back(frame);
    return frame;
  endfunction

  function automatic bit port_settled(int p);
    return partner[p].idle() && model[p].pending.size() == 0;
  endfunction

  task automatic wait_settled(int p, realtime limit, string what);
    realtime start;
    start = $realtime;
    while (!port_settled(p)) begin
      #20;
      if ($realtime - start > limit)
        bench_fail($sformatf("port %0d did not settle (%s): fresh %0d replay %0d pending %0d", p, what,
                             partner[p].fresh.size(), partner[p].replay.size(), model[p].pending.size()));
    end
  endtask

  task automatic drain(string what, realtime limit);
    realtime start;
    bit done;
    start = $realtime;
    forever begin
      done = 1;
      for (int p = 0; p < PORTS; p++)
        if (!port_settled(p) || board[p].pending_total() != 0 || board[p].in_frame) done = 0;
      if (done) break;
      if ($realtime - start > limit) begin
        for (int p = 0; p < PORTS; p++)
          say($sformatf("port %0d: fresh %0d replay %0d pending %0d undelivered %0d", p, partner[p].fresh.size(),
                        partner[p].replay.size(), model[p].pending.size(), board[p].pending_total()));
        bench_fail($sformatf("traffic did not drain (%s)", what));
      end
      #20;
    end
    #50;
    say($sformatf("drained (%s)", what));
  endtask

  // Errored deliveries need a reason the model granted
  task automatic check_errored();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < PRIOS; i++) begin
        if (board[p].errored_unclaimed[i] + board[p].errored_unmatched[i] > model[p].credits[i])
          bench_fail($sformatf("fab%0d: %0d errored frames at priority %0d, the retry model allows %0d", p,
                               board[p].errored_unclaimed[i] + board[p].errored_unmatched[i], i, model[p].credits[i]));
        if (board[p].errored_unmatched[i] > model[p].abort_credits[i])
          bench_fail($sformatf("fab%0d: %0d errored frames at priority %0d match no pending frame, %0d aborts allow it",
                               p, board[p].errored_unmatched[i], i, model[p].abort_credits[i]));
      end
    end
  endtask

  // Resets

  task automatic wait_edges_rx(int p, int count);
    repeat (count) @(posedge rx_clk[p]);
  endtask

  // Frames delivered before a core reset are not replayed, frames acknowledged
  // and not yet read are lost with the buffer. In test mode the reset reaches
  // every domain straight from the pin, which leaves reset at edge e1.
  realtime core_release_time;

  task automatic core_reset_pulse(realtime length, bit ring_probe, int leave_edge = 3);
    realtime now;

    // assert between edges, so that no edge of the same time step sees it
    @(negedge core_clk);
    now = $realtime;
    for (int p = 0; p < PORTS; p++) partner[p].disrupt(now);
    core_rst_n = 0;

    // outputs are judged idle from the second edge in reset on
    repeat (2) @(posedge core_clk);
    core_in_reset = 1;
    for (int p = 0; p < PORTS; p++) begin
      model[p].core_reset();
      board[p].core_reset();
      for (int i = 0; i < PRIOS; i++) begin
        rxb_frame kept[$];
        foreach (board[p].expected[i][n]) if (!board[p].expected[i][n].acked) kept.push_back(board[p].expected[i][n]);
        board[p].expected[i] = kept;
      end
      begin
        rxb_frame kept[$];
        foreach (partner[p].replay[n]) if (!partner[p].replay[n].delivered && !partner[p].replay[n].acked)
          kept.push_back(partner[p].replay[n]);
        partner[p].replay = kept;
        partner[p].pointer = 0;
      end
      default_prio[p] = 0;
    end
    enable_value = 16'h000F;
    say("core reset asserted");

    // a command that meets the reset is answered with the error bit
    if (ring_probe) begin
      bit [15:0] value;
      ring_access(0, REG_ID, 16'h0000, value, 1);
      say("ring command during core reset answered with error");
    end
    while ($realtime - now < length) #1;
    #0.21;
    core_rst_n = 1;
    core_release_time = $realtime;
    repeat (leave_edge) @(posedge core_clk);
    core_in_reset = 0;
    for (int p = 0; p < PORTS; p++) model[p].start_holdoff($realtime);
  endtask

  // Wait out the hold-off of every port in the mask, and the margin after it
  task automatic wait_holdoff(bit [3:0] ports);
    realtime resume_time;
    resume_time = 0.0;
    for (int p = 0; p < PORTS; p++)
      if (ports[p] && model[p].holdoff_end > resume_time) resume_time = model[p].holdoff_end;
    resume_time += restart_holdoff_margin_cycles * core_period;
    while ($realtime < resume_time) @(posedge core_clk);
  endtask

  task automatic resume_after_core_reset(bit ring_probe);
    fork
      // a ring command in the first cycle after the reset
      if (ring_probe) begin
        ring_packet_t packet;
        realtime sent;
        ring_send(16'h0000, REG_ID, 16'h0000, sent);
        ring_receive(packet, "read of ID after core reset");
        ring_check(0, REG_ID, 16'h0000, 0, packet);
        if (packet.data != 16'h5258) bench_fail($sformatf("ID reads 0x%04h after core reset", packet.data));
      end
      begin
        wait_holdoff(4'hF);
        for (int p = 0; p < PORTS; p++) partner[p].resume($realtime);
        say($sformatf("partners resume %0d core cycles after the core reset", cycles_between(model[0].holdoff_begin,
                                                                                           $realtime)));
      end
    join
  endtask

  task automatic rx_reset_pulse(int p, realtime length);
    realtime now;
    now = $realtime;
    partner[p].disrupt(now);
    model[p].disrupt(now, 80.0);
    rx_rst_n[p] = 0;
    say($sformatf("rx_rst_n%0d asserted", p));
    #(length);
    rx_rst_n[p] = 1;
    wait_edges_rx(p, 3);
    wait_edges_rx(p, 16);
    repeat (16) @(posedge core_clk);
    partner[p].resume($realtime);
    say($sformatf("rx_rst_n%0d done, partner resumes", p));
  endtask

  // Port stop and start

  task automatic wait_status(int p, bit up, realtime limit, output realtime seen);
    bit [15:0] status;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_PORT_STATUS, status);
      if (status[p] == up && status[4 + p] == !up) break;
      if ($realtime - start > limit)
        bench_fail($sformatf("PORT_STATUS 0x%04h: port %0d not %s after %0.0f ns", status, p, up ? "up" : "down", limit));
    end
    seen = $realtime;
  endtask

  // The hold-off is counted from the status read that shows the port up,
  // which comes after the start itself.
  task automatic ports_restart(bit [3:0] ports);
    realtime seen;
    enable_value[3:0] |= ports;
    reg_write(REG_PORT_ENABLE, enable_value);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      wait_status(p, 1, 2000.0, seen);
      port_down[p] = 0;
      model[p].port_start();
      model[p].start_holdoff(seen);
      reg_expect(REG_RETRY_STATE + 16'(2 * p), 16'h0000, 16'h0003, $sformatf("RETRY_STATE%0d after start", p));
      partner[p].uncertain_sends = 0;
      say($sformatf("port %0d restarted", p));
    end

    // resume once the hold-off is over
    wait_holdoff(ports);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      partner[p].resume($realtime);
      say($sformatf("partner %0d resumes %0d core cycles after the start", p,
                    cycles_between(model[p].holdoff_begin, $realtime)));
    end
  endtask

  task automatic port_restart(int p);
    ports_restart(4'(1 << p));
  endtask

  // PORT_STATUS shows exactly the ports that are down
  task automatic check_status(string when);
    bit [15:0] status;
    bit [7:0] expected;
    expected = 8'h00;
    for (int p = 0; p < PORTS; p++) expected |= port_down[p] ? 8'(8'h10 << p) : 8'(8'h01 << p);
    reg_read(REG_PORT_STATUS, status);
    if (status[7:0] != expected)
      bench_fail($sformatf("PORT_STATUS 0x%02h %s, expected 0x%02h", status[7:0], when, expected));
  endtask

  // Every counter of a port that is down reads zero
  task automatic check_down_counters(int p);
    longint count;
    for (int k = 0; k < 4; k++) begin
      read_counter(p, default_prio[p], k, 1, count);
      if (count != 0) bench_fail($sformatf("counter %0d of down port %0d reads %0d", k, p, count));
    end
  endtask

  // Runs

  task automatic run_workload();
    int count;
    int first;
    int last;
    real lowest;
    count = 1100;
    first = 200;
    last = 900;
    nack_forbidden = 1;
    for (int q = 0; q < PORTS; q++) board[q].errored_forbidden = 1;
    say("back-to-back 64-byte frames on all ports");
    for (int p = 0; p < PORTS; p++) add_frames(p, count, 64, 64, 0);
    drain("workload", 20000.0);
    lowest = 1000.0;
    for (int q = 0; q < PORTS; q++) begin
      real rate;
      realtime span;
      if (board[q].eop_times.size() < count) bench_fail($sformatf("fab%0d delivered %0d frames", q, board[q].eop_times.size()));
      span = board[q].eop_times[last] - board[q].eop_times[first];
      rate = 100.0 * (last - first) * 6.72 / span;
      say($sformatf("fab%0d: %0d frames in %0.1f ns, %0.2f%% of line rate", q, last - first, span, rate));
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE line_rate_pct %0.2f", lowest);
    if (lowest < 99.5) bench_fail($sformatf("fabric rate %0.2f%% of line rate", lowest));
    for (int p = 0; p < PORTS; p++) check_counters(p, 0, 3);
  endtask

  task automatic run_lengths();
    int lengths[4] = '{64, 65, 68, 69};
    int counts[4] = '{150, 150, 150, 200};
    nack_forbidden = 1;
    for (int q = 0; q < PORTS; q++) board[q].errored_forbidden = 1;
    foreach (lengths[n]) begin
      say($sformatf("back-to-back %0d-byte frames on all ports", lengths[n]));
      for (int p = 0; p < PORTS; p++) add_frames(p, counts[n], lengths[n], lengths[n], 25);
      drain($sformatf("length %0d", lengths[n]), 12000.0);
    end

    // carry the byte counters of two priorities a port past 16 bits
    say($sformatf("back-to-back %0d-byte frames, eight at each of two priorities a port", MAX_LENGTH));
    for (int p = 0; p < PORTS; p++)
      for (int n = 0; n < 16; n++) void'(add_frame(p, MAX_LENGTH, p + 4 * (n % 2)));
    drain($sformatf("length %0d", MAX_LENGTH), 20000.0);

    say("random mix of lengths");
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 100; n++) begin
        int pick;
        int length;
        pick = $urandom_range(99, 0);
        if (pick < 30) length = 64 + $urandom_range(5, 0);
        else if (pick < 95) length = $urandom_range(1518, 70);
        else length = $urandom_range(MAX_LENGTH, 1519);
        void'(add_frame(p, length, ($urandom_range(1, 0) == 1) ? int'($urandom_range(7, 0)) : -1));
      end
    end
    drain("random lengths", 30000.0);
    for (int p = 0; p < PORTS; p++) for (int i = 0; i < PRIOS; i++) check_counters(p, i, 3);

    // clear the counters with a core reset
    core_reset_pulse(100.0, 0);
    resume_after_core_reset(0);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 0) check_counters(p, 0, 3);
      check_counters(p, p, 3);
      check_counters(p, p + 4, 3);
    end
  endtask

  task automatic run_priority();
    nack_forbidden = 1;
    for (int q = 0; q < PORTS; q++) begin
      board[q].errored_forbidden = 1;
      board[q].strict_check = 1;
    end

    // untagged frames take the default priority
    default_prio = '{3, 5, 0, 7};
    for (int p = 0; p < PORTS; p++) reg_write(REG_PORT_CONFIG + 16'(p), 16'(default_prio[p]));
    for (int p = 0; p < PORTS; p++) reg_expect(REG_PORT_CONFIG + 16'(p), 16'(default_prio[p]), 16'h0007, "PORT_CONFIG");

    say("mixed priorities with random ready and pri_en");
    for (int q = 0; q < PORTS; q++) begin
      ready_percent[q] = 75;
      pri_en_random[q] = 1;
      partner[q].extra_idle = 4;
    end
    for (int p = 0; p < PORTS; p++) add_frames(p, 300, 64, 300, 70);
    for (int n = 0; n < 40; n++) begin
      #250;
      for (int p = 0; p < PORTS; p++) if (partner[p].fresh.size() == 0) break;
    end

    // freeze the readers and compare the cell counts
    say("freeze readers, compare cell counts");
    for (int q = 0; q < PORTS; q++) begin
      pri_en_random[q] = 0;
      pri_en_value[q] = 8'h00;
      ready_percent[q] = 100;
    end
    for (int p = 0; p < PORTS; p++) wait_settled(p, 20000.0, "freeze");
    #200;
    check_cell_counts("frozen readers");

    for (int q = 0; q < PORTS; q++) pri_en_value[q] = 8'hFF;
    drain("priority", 30000.0);
    check_cell_counts("drained");
    for (int i = 0; i < PRIOS; i++) check_counters(i % PORTS, i, 1);

    boundary_choice();
    if (priority_misses > 0) bench_fail($sformatf("%0d priority misses", priority_misses));
  endtask

  // Choice at a frame boundary after a long fabric stall

  task automatic wait_acked(rxb_frame frame, string name);
    int waited;
    waited = 0;
    while (!frame.acked) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) bench_fail($sformatf("frame %s (%s) was not acknowledged", name, frame.describe()));
    end
  endtask

  task automatic wait_frame_out(rxb_frame frame, string name, int limit);
    int waited;
    waited = 0;
    while (!frame.delivered) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("frame %s (%s) not delivered within %0d cycles", name, frame.describe(), limit));
    end
  endtask

  // Hold the fabric at the first beat of A, a frame at priority first_prio
  task automatic hold_first_beat(int q, int first_prio);
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > 200) bench_fail($sformatf("fab%0d_valid did not rise for frame A", q));
    end while (!fab_valid[q]);
    if (!fab_sop[q] || fab_prio[q] != 3'(first_prio))
      bench_fail($sformatf("fab%0d offers sop %0d prio %0d, expected the first beat of A at priority %0d", q, fab_sop[q],
                           fab_prio[q], first_prio));
    if (fab_ready[q]) bench_fail($sformatf("fab%0d_ready high while A is held", q));
  endtask

  // A (priority 5) and B (priority 2) are stored with pri_en clear. The fabric
  // then opens every priority, stalls at A's first beat and clears bit 2 long
  // before it takes A. B must not start until bit 2 is set again.
  task automatic boundary_pri_en(int q, int length);
    rxb_frame first;
    rxb_frame second;
    int cycle;
    int done_cycle;
    say($sformatf("fab%0d: A of %0d bytes at priority 5, B at priority 2, pri_en[2] cleared in a stall", q, length));

    // store A and B with the reader closed
    pri_en_value[q] = 8'h00;
    ready_percent[q] = 100;
    first = add_frame(q, length, 5);
    second = add_frame(q, 100, 2);
    wait_acked(first, "A");
    wait_acked(second, "B");
    repeat (50) @(posedge core_clk);
    if (fab_valid[q]) bench_fail($sformatf("fab%0d_valid high with pri_en 0x00", q));

    // open every priority and stall at A's first beat
    @(negedge core_clk);
    pri_en_value[q] = 8'hFF;
    ready_percent[q] = 0;
    hold_first_beat(q, 5);

    // clear bit 2 after 100 cycles, take beats 600 cycles later
    done_cycle = -1;
    cycle = 0;
    while (done_cycle < 0 || cycle < done_cycle + 200) begin
      @(negedge core_clk);
      cycle++;
      if (cycle == 100) pri_en_value[q] = 8'hFB;
      if (cycle == 700) ready_percent[q] = 100;
      if (cycle < 700 && !(fab_valid[q] && fab_sop[q]))
        bench_fail($sformatf("fab%0d: A's first beat left the pins with ready low", q));
      if (fab_valid[q] && fab_sop[q] && fab_prio[q] == 3'd2)
        bench_fail($sformatf("fab%0d: B offered at priority 2 in cycle %0d, pri_en[2] low from cycle 100, ready high from 700",
                             q, cycle));
      if (done_cycle < 0 && first.delivered) begin
        done_cycle = cycle;
        say($sformatf("fab%0d: A delivered %0d cycles after ready rose", q, cycle - 700));
      end
      if (cycle > 1200) bench_fail($sformatf("fab%0d: A not delivered 500 cycles after ready rose", q));
    end
    if (second.delivered || board[q].in_frame)
      bench_fail($sformatf("fab%0d: B started with pri_en[2] low", q));
    say($sformatf("fab%0d: B held 200 cycles after A with pri_en[2] low", q));

    // set bit 2 again and take B whole
    pri_en_value[q] = 8'hFF;
    wait_frame_out(second, "B", 300);
    say($sformatf("fab%0d: B delivered once pri_en[2] was set", q));
  endtask

  // A (priority 7) is held at its first beat. B (priority 2) is stored, C
  // (priority 6) 100 cycles later, and the fabric takes beats 300 cycles
  // after that. C must leave before B.
  task automatic boundary_late_frame(int q, int length);
    rxb_frame first;
    rxb_frame second;
    rxb_frame third;
    int cycle;
    int next_prio;
    say($sformatf("fab%0d: A of %0d bytes at priority 7 held, B at priority 2, then C at priority 6", q, length));

    // stall, then store A
    pri_en_value[q] = 8'hFF;
    ready_percent[q] = 0;
    repeat (4) @(posedge core_clk);
    first = add_frame(q, length, 7);
    wait_acked(first, "A");
    hold_first_beat(q, 7);

    // store B, and C 100 cycles later
    second = add_frame(q, 100, 2);
    wait_acked(second, "B");
    repeat (100) @(posedge core_clk);
    third = add_frame(q, 100, 6);
    wait_acked(third, "C");
    repeat (300) @(negedge core_clk);
    if (!fab_valid[q] || !fab_sop[q] || fab_prio[q] != 3'd7)
      bench_fail($sformatf("fab%0d: A's first beat not held on the pins", q));

    // take beats and see which frame follows A
    ready_percent[q] = 100;
    next_prio = -1;
    cycle = 0;
    while (next_prio < 0) begin
      @(negedge core_clk);
      cycle++;
      if (first.delivered && fab_valid[q] && fab_sop[q]) next_prio = fab_prio[q];
      if (cycle > 500) bench_fail($sformatf("fab%0d: no frame followed A within 500 cycles", q));
    end
    if (next_prio != 6)
      bench_fail($sformatf("fab%0d: priority %0d offered after A, %0d cycles after ready rose, with C stored at priority 6",
                           q, next_prio, cycle));
    say($sformatf("fab%0d: C followed A, %0d cycles after ready rose", q, cycle));
    wait_frame_out(third, "C", 300);
    wait_frame_out(second, "B", 300);
  endtask

  task automatic boundary_choice();
    int lengths[3] = '{64, 100, 132};
    say("frame choice after a long fabric stall");
    foreach (lengths[n]) boundary_pri_en(n, lengths[n]);
    boundary_late_frame(3, 64);
    boundary_late_frame(0, 132);
    drain("boundary choice", 10000.0);

    say("frame choice after a stall inside the frame before");
    fork
      stall_cases(0);
      stall_cases(1);
      stall_cases(2);
      stall_cases(3);
    join
    drain("stall inside a frame", 10000.0);

    // each variant on one even and one odd port, one in each group
    say($sformatf("pri_en changed around %0d cycles before the offer", CHOICE_WINDOW));
    fork
      window_sweep(0, 0);
      window_sweep(1, 1);
      window_sweep(2, 1);
      window_sweep(3, 0);
    join
    drain("choice window", 10000.0);
  endtask

  // Frame choice after a stall inside the frame before

  localparam int LATE_FIRST_LENGTH = 548;
  localparam int WINDOW_FIRST_LENGTH = 388;
  localparam int NO_CHANGE = -100000;

  function automatic int frame_beats(int length);
    return (length - 4 + 15) / 16;
  endfunction

  task automatic expect_port_idle(int q, string name);
    if (board[q].pending_total() != 0 || board[q].in_frame || fab_valid[q])
      bench_fail($sformatf("%s: fab%0d not idle, %0d frames pending", name, q, board[q].pending_total()));
  endtask

  // Store the frames with pri_en clear, fabric ready
  task automatic store_closed(int q, rxb_frame frames[$], string name);
    pri_en_value[q] = 8'h00;
    ready_percent[q] = 100;
    expect_port_idle(q, name);
    foreach (frames[n]) partner[q].fresh.push_back(frames[n]);
    foreach (frames[n]) wait_acked(frames[n], $sformatf("%0d of %s", n, name));
    repeat (50) @(posedge core_clk);
    if (fab_valid[q]) bench_fail($sformatf("%s: fab%0d_valid high with pri_en 0x00", name, q));
  endtask

  // Open every priority with the fabric ready, and hold ready low from the
  // cycle after the given number of A's beats has moved
  task automatic take_then_stall(int q, rxb_frame first, int count, string name);
    int moved;
    int waited;
    @(negedge core_clk);
    pri_en_value[q] = 8'hFF;
    moved = 0;
    waited = 0;
    while (moved < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > 1000) bench_fail($sformatf("%s: fab%0d moved %0d beats of A in 1000 cycles", name, q, moved));
      if (fab_valid[q] && fab_ready[q]) begin
        if (moved == 0 && !(fab_sop[q] && fab_prio[q] == 3'(first.prio)))
          bench_fail($sformatf("%s: fab%0d moves sop %0d prio %0d, expected the first beat of A", name, q, fab_sop[q],
                               fab_prio[q]));
        moved++;
      end
    end
    ready_percent[q] = 0;
  endtask

  // A (priority 5) and B (priority 2) are stored with pri_en clear. The
  // fabric opens every priority and holds ready low for 600 cycles once A has
  // `left` beats to go, clearing bit 2 at cycle 100 of the stall. B must not
  // start, even where the reader had chosen it before the stall.
  task automatic stall_after_choice(int q, int length, int left);
    string name;
    rxb_frame first;
    rxb_frame second;
    int cycle;
    int done_cycle;
    bit missed;
    name = $sformatf("stall_after_choice, A of %0d bytes, ready low with %0d of its %0d beats unmoved", length, left,
                     frame_beats(length));
    say($sformatf("fab%0d: %s", q, name));

    first = new_data_frame(q, length, 5, default_prio[q]);
    second = new_data_frame(q, 100, 2, default_prio[q]);
    store_closed(q, {first, second}, name);
    take_then_stall(q, first, frame_beats(length) - left, name);

    // clear bit 2 at cycle 100 of the stall, raise ready at cycle 600
    missed = 0;
    done_cycle = -1;
    cycle = 0;
    while (done_cycle < 0 || cycle < done_cycle + 200) begin
      @(negedge core_clk);
      cycle++;
      if (cycle == 100) pri_en_value[q] = 8'hFB;
      if (cycle == 600) ready_percent[q] = 100;
      if (cycle <= 600 && first.delivered) bench_fail($sformatf("%s: fab%0d delivered A with ready low", name, q));
      if (!missed && fab_valid[q] && fab_sop[q] && fab_prio[q] == 3'd2) begin
        priority_miss($sformatf("%s: fab%0d offers B at priority 2 in cycle %0d of the stall, %s", name, q, cycle,
                                "pri_en[2] low from cycle 101"));
        missed = 1;
      end
      if (done_cycle < 0 && first.delivered) done_cycle = cycle;
      if (cycle > 1100) bench_fail($sformatf("%s: fab%0d did not deliver A 500 cycles after ready rose", name, q));
    end
    if (!missed && (second.delivered || board[q].in_frame)) begin
      priority_miss($sformatf("%s: fab%0d started B with pri_en[2] low", name, q));
      missed = 1;
    end
    if (!missed) say($sformatf("fab%0d: B held 200 cycles after A with pri_en[2] low", q));

    // set bit 2 again and take B whole
    pri_en_value[q] = 8'hFF;
    wait_frame_out(second, "B", 300);
  endtask

  // A (priority 7, 34 beats) and B (priority 2) are stored with pri_en clear.
  // The fabric opens every priority and stalls once `after` beats of A have
  // moved. C (priority 6) is stored 100 cycles into the stall, and ready
  // rises 300 cycles after C's ACK. C must follow A, ahead of B.
  task automatic stall_late_frame(int q, int after);
    string name;
    rxb_frame first;
    rxb_frame second;
    rxb_frame third;
    int cycle;
    int next_prio;
    name = $sformatf("stall_late_frame, ready low after beat %0d of A's %0d", after, frame_beats(LATE_FIRST_LENGTH));
    say($sformatf("fab%0d: %s", q, name));

    first = new_data_frame(q, LATE_FIRST_LENGTH, 7, default_prio[q]);
    second = new_data_frame(q, 100, 2, default_prio[q]);
    store_closed(q, {first, second}, name);
    take_then_stall(q, first, after, name);

    // store C in the stall
    repeat (100) @(negedge core_clk);
    third = add_frame(q, 100, 6);
    wait_acked(third, "C");
    repeat (300) @(negedge core_clk);
    if (first.delivered) bench_fail($sformatf("%s: fab%0d delivered A with ready low", name, q));

    // take beats and see which frame follows A
    ready_percent[q] = 100;
    next_prio = -1;
    cycle = 0;
    while (next_prio < 0) begin
      @(negedge core_clk);
      cycle++;
      if (first.delivered && fab_valid[q] && fab_sop[q]) next_prio = fab_prio[q];
      if (cycle > 500) bench_fail($sformatf("%s: fab%0d offered no frame after A within 500 cycles", name, q));
    end
    if (next_prio != 6)
      priority_miss($sformatf("%s: fab%0d offers priority %0d after A, %0d cycles after ready rose, %s", name, q,
                              next_prio, cycle, "with C stored at priority 6"));
    else
      say($sformatf("fab%0d: C followed A, %0d cycles after ready rose", q, cycle));
    wait_frame_out(third, "C", 300);
    wait_frame_out(second, "B", 300);
  endtask

  // Z (priority 7) is held at its last beat, and A (priority 6), B (priority
  // 5) and C behind it are each one cell. A and B fill the FIFO, so all three
  // choices are open in the stall. Bit 6 falls at cycle 100 of the stall and
  // ready rises at cycle 600. B and C must leave whole, and A only once bit 6
  // is set again.
  task automatic stall_three_choices(int q, int third_prio);
    string name;
    rxb_frame held;
    rxb_frame first;
    rxb_frame second;
    rxb_frame third;
    int cycle;
    int done_cycle;
    bit missed;
    name = $sformatf("stall_three_choices, C at priority %0d", third_prio);
    say($sformatf("fab%0d: %s", q, name));

    held = new_data_frame(q, 100, 7, default_prio[q]);
    first = new_data_frame(q, 64, 6, default_prio[q]);
    second = new_data_frame(q, 64, 5, default_prio[q]);
    third = new_data_frame(q, 64, third_prio, default_prio[q]);
    store_closed(q, {held, first, second, third}, name);
    take_then_stall(q, held, frame_beats(100) - 1, name);

    // clear bit 6 at cycle 100 of the stall, raise ready at cycle 600
    missed = 0;
    done_cycle = -1;
    cycle = 0;
    while (done_cycle < 0 || cycle < done_cycle + 100) begin
      @(negedge core_clk);
      cycle++;
      if (cycle == 100) pri_en_value[q] = 8'hBF;
      if (cycle == 600) ready_percent[q] = 100;
      if (cycle <= 600 && held.delivered) bench_fail($sformatf("%s: fab%0d delivered Z with ready low", name, q));
      if (!missed && fab_valid[q] && fab_sop[q] && fab_prio[q] == 3'd6) begin
        priority_miss($sformatf("%s: fab%0d offers A at priority 6 in cycle %0d of the stall, %s", name, q, cycle,
                                "pri_en[6] low from cycle 101"));
        missed = 1;
      end
      if (done_cycle < 0 && second.delivered && third.delivered) begin
        done_cycle = cycle;
        say($sformatf("fab%0d: B and C delivered %0d cycles after ready rose", q, cycle - 600));
      end
      if (cycle > 1100)
        bench_fail($sformatf("%s: fab%0d did not deliver B and C 500 cycles after ready rose (B %0d, C %0d)", name, q,
                             second.delivered, third.delivered));
    end

    // set bit 6 again and take A whole
    pri_en_value[q] = 8'hFF;
    wait_frame_out(first, "A", 300);
  endtask

  // Z (priority 7) is held at its last beat, with A, a one-beat runt at
  // priority 6, and B (priority 5) behind it. Bit 5 falls at cycle 100 of the
  // stall and ready rises at cycle 600, so that B's first beat comes straight
  // after A's. B must not start until bit 5 is set again.
  task automatic stall_one_beat_frame(int q);
    string name;
    rxb_frame held;
    rxb_frame first;
    rxb_frame second;
    int cycle;
    int done_cycle;
    bit missed;
    name = "stall_one_beat_frame, A a 20-byte runt";
    say($sformatf("fab%0d: %s", q, name));

    held = new_data_frame(q, 100, 7, default_prio[q]);
    first = new_data_frame(q, 20, 6, default_prio[q]);
    second = new_data_frame(q, 64, 5, default_prio[q]);
    board[q].errored_forbidden = 0;
    store_closed(q, {held, first, second}, name);
    take_then_stall(q, held, frame_beats(100) - 1, name);

    // clear bit 5 at cycle 100 of the stall, raise ready at cycle 600
    missed = 0;
    done_cycle = -1;
    cycle = 0;
    while (done_cycle < 0 || cycle < done_cycle + 200) begin
      @(negedge core_clk);
      cycle++;
      if (cycle == 100) pri_en_value[q] = 8'hDF;
      if (cycle == 600) ready_percent[q] = 100;
      if (cycle <= 600 && first.delivered) bench_fail($sformatf("%s: fab%0d delivered A with ready low", name, q));
      if (!missed && fab_valid[q] && fab_sop[q] && fab_prio[q] == 3'd5) begin
        priority_miss($sformatf("%s: fab%0d offers B at priority 5 in cycle %0d of the stall, %s", name, q, cycle,
                                "pri_en[5] low from cycle 101"));
        missed = 1;
      end
      if (done_cycle < 0 && first.delivered) done_cycle = cycle;
      if (cycle > 1100) bench_fail($sformatf("%s: fab%0d did not deliver A 500 cycles after ready rose", name, q));
    end
    if (!missed && (second.delivered || board[q].in_frame))
      priority_miss($sformatf("%s: fab%0d started B with pri_en[5] low", name, q));
    if (!missed) say($sformatf("fab%0d: B held 200 cycles after A with pri_en[5] low", q));
    board[q].errored_forbidden = 1;

    // set bit 5 again and take B whole
    pri_en_value[q] = 8'hFF;
    wait_frame_out(second, "B", 300);
  endtask

  // Each read port takes every fourth case
  task automatic stall_cases(int q);
    int lengths[6] = '{64, 100, 132, 200, 517, 1000};
    int index;
    index = 0;
    foreach (lengths[n]) begin
      for (int left = 1; left <= 12 && left < frame_beats(lengths[n]); left++) begin
        if (index % PORTS == q) stall_after_choice(q, lengths[n], left);
        index++;
      end
    end
    for (int after = 1; after < frame_beats(LATE_FIRST_LENGTH); after++)
      if (after % PORTS == q) stall_late_frame(q, after);

    // every port takes these. C comes at two priorities, so that an entry
    // left over from an earlier choice cannot stand in for it by chance.
    stall_three_choices(q, 4);
    stall_three_choices(q, 3);
    stall_one_beat_frame(q);
  endtask

  // A (priority 7), B (priority 4) and D (priority 1) are stored with pri_en
  // clear. The fabric opens every priority, with ready high throughout or
  // with A's last beat held for 64 cycles or more. pri_en[4] then falls in
  // the cycle `change`, counted from the opening or from the release. The
  // round returns the cycle in which the next frame is first offered.
  task automatic window_round(int q, bit held, int change, output int offer, output int next_prio);
    string name;
    rxb_frame first;
    rxb_frame second;
    rxb_frame third;
    int cycle;
    name = $sformatf("choice window %s", held ? "ready low across the boundary" : "ready high");
    first = new_data_frame(q, WINDOW_FIRST_LENGTH, 7, default_prio[q]);
    second = new_data_frame(q, 100, 4, default_prio[q]);
    third = new_data_frame(q, 100, 1, default_prio[q]);
    store_closed(q, {first, second, third}, name);

    // start from the same cycle of 16 each round, so that rounds repeat
    if (held) begin
      take_then_stall(q, first, frame_beats(WINDOW_FIRST_LENGTH) - 1, name);
      cycle = -64;
      while ((core_cycles - cycle) % 16 != 0) cycle--;
    end else begin
      do @(negedge core_clk); while (core_cycles % 16 != 0);
      pri_en_value[q] = 8'hFF;
      cycle = 0;
    end

    offer = -1;
    while (offer < 0) begin
      if (cycle == change) pri_en_value[q] = 8'hEF;
      if (held && cycle == 0) ready_percent[q] = 100;
      if (first.delivered && fab_valid[q] && fab_sop[q]) begin
        offer = cycle;
        next_prio = fab_prio[q];
      end else begin
        if (cycle > 500) bench_fail($sformatf("%s: fab%0d offered no frame after A", name, q));
        @(negedge core_clk);
        cycle++;
      end
    end

    pri_en_value[q] = 8'hFF;
    wait_frame_out(second, "B", 600);
    wait_frame_out(third, "D", 600);
  endtask

  // A rehearsal without the change times the offer of B. The rounds then
  // clear pri_en[4] from k cycles before that offer, k around CHOICE_WINDOW,
  // and check_priority judges each outcome against the offer that came: with
  // the change CHOICE_WINDOW cycles or more before it, D must go first. A
  // reader that drops a stale choice offers D later than the rehearsal's B.
  task automatic window_sweep(int q, bit held);
    string mode;
    int planned;
    int offer;
    int next_prio;
    int ahead;
    int last_late;
    int first_honoured;
    bit boundary_seen;
    string late_text;
    string honoured_text;
    mode = held ? "ready low across the boundary" : "ready high";
    window_round(q, held, NO_CHANGE, planned, next_prio);
    if (next_prio != 4)
      bench_fail($sformatf("fab%0d: priority %0d followed A in the rehearsal, expected 4", q, next_prio));
    say($sformatf("fab%0d: %s, B offered in cycle %0d of the rehearsal", q, mode, planned));

    last_late = -1;
    first_honoured = -1;
    boundary_seen = 0;
    for (int k = CHOICE_WINDOW - 12; k <= CHOICE_WINDOW + 6; k++) begin

      // with ready high the change must follow the opening
      if (!held && planned - k - 1 < 1) continue;
      window_round(q, held, planned - k - 1, offer, next_prio);

      // the change reaches the pins in the cycle after it is made
      ahead = offer - (planned - k - 1) - 1;
      if (ahead == CHOICE_WINDOW) boundary_seen = 1;
      say($sformatf("fab%0d: %s, pri_en[4] low from %0d cycles before B's rehearsed offer, %0d before the offer, %s",
                    q, mode, k, ahead, $sformatf("priority %0d next", next_prio)));
      if (next_prio == 4 && ahead > last_late) last_late = ahead;
      if (next_prio == 1 && (first_honoured < 0 || ahead < first_honoured)) first_honoured = ahead;
    end
    if (!boundary_seen)
      bench_fail($sformatf("fab%0d: no round of the choice window sweep (%s) cleared pri_en[4] %0d cycles %s", q, mode,
                           CHOICE_WINDOW, "before the offer"));
    late_text = last_late < 0 ? "in no round" : $sformatf("with the change up to %0d cycles ahead", last_late);
    honoured_text = first_honoured < 0 ? "in no round" : $sformatf("from %0d cycles ahead", first_honoured);
    say($sformatf("fab%0d: %s, B went first %s, D %s", q, mode, late_text, honoured_text));
  endtask

  function automatic void set_abort(rxb_frame frame, abort_kind_t kind, int block);
    frame.abort_kind = kind;
    frame.abort_block = block;
    frame.abort_sends = 1;
  endfunction

  task automatic run_errors();
    rxb_frame frame;
    int boundary[12] = '{20, 33, 47, 49, 60, 63, 64, 65, 80, 97, 128, 129};
    int pcp[PORTS] = '{-1, 1, -1, 4};
    say("errors on every port under traffic");
    for (int p = 0; p < PORTS; p++) partner[p].extra_idle = 2;

    // send lengths around the runt limit and the word and cell ends
    foreach (boundary[k])
      for (int p = 0; p < PORTS; p++) void'(add_frame(p, boundary[(k + 3 * p) % $size(boundary)], pcp[p]));

    // port 0: FCS errors, runts with a good FCS, an ordered set and an idle inside a frame
    for (int n = 0; n < 50; n++) begin
      if (n == 16) frame = new_data_frame(0, 60, -1, 0);
      else if (n == 32) frame = new_data_frame(0, 40, 2, 0);
      else frame = new_data_frame(0, $urandom_range(200, 64), -1, 0);
      if (n == 8) frame.fcs_bad_sends = 1;
      if (n == 24) set_abort(frame, ABORT_ORDERED, 3);
      if (n == 28) set_abort(frame, ABORT_IDLE, 1);
      if (n == 40) frame.fcs_bad_sends = 3;
      partner[0].fresh.push_back(frame);
    end

    // port 1: a gap, over-length frames, a bad sync header
    for (int n = 0; n < 40; n++) begin
      frame = new_data_frame(1, (n == 14 || n == 30) ? 9300 : $urandom_range(300, 64), 1, 0);
      if (n == 6) frame.skip_first = 1;
      if (n == 24) set_abort(frame, ABORT_HEADER, 5);
      if (n == 30) set_abort(frame, ABORT_ORDERED, 1160);
      partner[1].fresh.push_back(frame);
    end

    // port 2: flipped sequence bits, idle inside a frame, lock loss
    for (int n = 0; n < 40; n++) begin
      frame = add_frame(2, $urandom_range(300, 64), -1);
      if (n == 6) frame.seq_bad_sends = 1;
      if (n == 14) set_abort(frame, ABORT_IDLE, 4);
      if (n == 24) set_abort(frame, ABORT_LOCK, 6);
      if (n == 32) frame.seq_bad_sends = 3;
    end

    // port 3: a second start inside a frame, then a lost ACK
    for (int n = 0; n < 30; n++) begin
      frame = add_frame(3, $urandom_range(300, 64), 4);
      if (n == 10) set_abort(frame, ABORT_START, 3);
      if (n == 29) frame.drop_acks = 1;
    end

    // slip MAC control frames between data frames
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        byte unsigned params[$];
        params.push_back(8'(k));
        params.push_back(8'(p));
        while (partner[p].sent_frames < 8 + 9 * k) #5;
        partner[p].control.push_back(new_control_frame(p, 16'h0002, params, 64 + 450 * k + 40 * p));
      end
    end
    drain("errors", 30000.0);
    if (partner[3].acks_dropped != 1 || partner[3].timeouts < 1) bench_fail("lost ACK was not replayed");
    say("duplicate after a lost ACK was acknowledged again");

    // a duplicate with a bad FCS gets no answer, the next timeout replays it
    frame = add_frame(3, 100, 4);
    frame.drop_acks = 1;
    frame.fcs_bad_sends = 2;
    drain("duplicate with FCS error", 10000.0);
    if (partner[3].acks_dropped != 2 || partner[3].timeouts < 3) bench_fail("duplicate with FCS error was not replayed");

    say("idle blocks that cut a frame just after a good FCS");
    fork
      cut_after_good_fcs(0, pcp[0]);
      cut_after_good_fcs(1, pcp[1]);
      cut_after_good_fcs(2, pcp[2]);
      cut_after_good_fcs(3, pcp[3]);
    join
    drain("cuts after a good FCS", 10000.0);

    for (int p = 0; p < PORTS; p++) begin
      if (model[p].nacks == 0 && p != 3) bench_fail($sformatf("port %0d saw no NACK", p));
      check_retry_registers(p);
    end
    check_errored();
    check_counters(0, 0, 1);
    check_counters(0, 2, 1);
    check_counters(1, 1, 2);
    check_counters(2, 0, 1);
    check_counters(3, 4, 1);
    for (int p = 0; p < PORTS; p++) check_counters(p, pcp[p] < 0 ? 0 : pcp[p], 1);

    gap_flood();
  endtask

  // Cut a frame with an idle block right after data whose last four bytes are
  // a good FCS of the bytes before them. Only the missing terminate then marks
  // the frame as aborted, so it must still draw a NACK and end errored. Each
  // start block is paired with an idle in either block of a cycle.
  task automatic cut_after_good_fcs(int p, int pcp);
    for (int lane = 0; lane < 2; lane++) begin
      for (int blocks = 15; blocks <= 16; blocks++) begin
        rxb_frame frame;
        rxb_send send;
        bit [31:0] crc;
        int seq;
        int cut;
        if (model[p].waiting || !model[p].synced)
          bench_fail($sformatf("port %0d is not synced and ready before a cut frame", p));
        seq = model[p].expected;
        cut = 8 * blocks;

        // good FCS over the bytes ahead of the idle block
        frame = new_data_frame(p, cut + 40, pcp, default_prio[p]);
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < cut - 4; i++) crc = crc_step(crc, frame.bytes[i]);
        crc = ~crc;
        for (int k = 0; k < 4; k++) frame.bytes[cut - 4 + k] = crc[8 * k +: 8];
        frame.seq = seq;
        frame.abort_block = blocks;

        send = new();
        send.frame = frame;
        send.seq = seq;
        send.start_lane = lane;
        send.abort_kind = ABORT_IDLE;
        send.expect_kind = EXPECT_NACK;
        send.expect_seq = seq;
        partner[p].scripted.push_back(send);
        wait_settled(p, 4000.0, "frame cut after a good FCS");

        // end the wait with a good frame N
        frame = new_data_frame(p, 64, pcp, default_prio[p]);
        frame.seq = seq;
        send = new();
        send.frame = frame;
        send.seq = seq;
        send.expect_kind = EXPECT_ACK;
        send.expect_seq = seq;
        board[p].expect_frame(frame);
        partner[p].scripted.push_back(send);
        wait_settled(p, 4000.0, "frame N after a cut");
        say($sformatf("port %0d: start in block %0d, idle in block %0d after %0d bytes with a good FCS, NACK and ACK %0d",
                      p, lane, (lane + 1 + blocks) % 2, cut, seq));
      end
    end
    partner[p].next_seq = model[p].expected;
  endtask

  // Carry the dropped counters past 16 bits with empty gap frames while each
  // port waits, then clear them with a core reset.
  task automatic gap_flood();
    int count;
    int prio[PORTS];
    count = 65540;
    say($sformatf("%0d empty gap frames on every port while it waits", count));

    // give each port its own default priority
    for (int p = 0; p < PORTS; p++) begin
      prio[p] = 7 - 2 * p;
      default_prio[p] = prio[p];
      reg_write(REG_PORT_CONFIG + 16'(p), 16'(prio[p]));
    end
    for (int p = 0; p < PORTS; p++) begin
      rxb_frame frame;
      rxb_send send;
      frame = new_data_frame(p, 64, -1, default_prio[p]);
      send = new();
      send.frame = frame;
      send.seq = (model[p].expected + 5) & 16'hFFFF;
      send.expect_kind = EXPECT_NACK;
      send.expect_seq = model[p].expected;
      partner[p].scripted.push_back(send);
      partner[p].empty_frame = frame;
      partner[p].empty_seq = send.seq;
      partner[p].empty_count = count;
    end
    for (int p = 0; p < PORTS; p++) wait_settled(p, 120000.0, "gap flood");

    // end the wait with frame N
    for (int p = 0; p < PORTS; p++) begin
      rxb_frame frame;
      rxb_send send;
      frame = new_data_frame(p, 64, -1, default_prio[p]);
      frame.seq = model[p].nacked;
      send = new();
      send.frame = frame;
      send.seq = frame.seq;
      send.expect_kind = EXPECT_ACK;
      send.expect_seq = frame.seq;
      board[p].expect_frame(frame);
      partner[p].scripted.push_back(send);
    end
    drain("gap flood", 10000.0);
    for (int p = 0; p < PORTS; p++) begin
      longint dropped;
      check_counters(p, prio[p], 2);
      read_counter(p, prio[p], 3, 2, dropped);
      if (dropped <= 65535) bench_fail($sformatf("dropped counter of port %0d reads %0d after the flood", p, dropped));
    end

    // clear every word with a core reset
    core_reset_pulse(100.0, 0);
    resume_after_core_reset(0);
    for (int p = 0; p < PORTS; p++) check_counters(p, prio[p], 3);
  endtask

  // Fill group 0 with the readers stopped
  task automatic run_refusal();
    rxb_frame frame;
    rxb_frame behind;
    bit [15:0] value;
    say("fill group 0 with the fabric stopped");
    pri_en_value[0] = 8'h00;
    pri_en_value[1] = 8'h00;
    partner[0].holdoff = 150.0;
    partner[1].holdoff = 150.0;
    for (int p = 2; p < PORTS; p++) add_frames(p, 60, 64, 600, 50);
    add_frames(0, 233, 64, 64, 0);
    wait_settled(0, 8000.0, "fill");
    check_cell_counts("233 cells in group 0", 0);
    if (!tx_xoff[0][0]) bench_fail("tx0_xoff[0] low with 233 cells queued");

    // the last cell is refused while a frame follows back to back
    say("refuse a last cell with a frame behind it");
    partner[0].may_nack = 1;
    partner[1].may_nack = 1;
    nack_forbidden = 0;
    frame = add_frame(0, 132, -1);
    frame.refuse_sends = 1;
    behind = add_frame(0, 64, -1);
    repeat (200) @(posedge core_clk);
    if (model[0].nacks == 0) bench_fail("no NACK for the refused last cell");
    reg_expect(REG_GROUP_CELLS, 16'd235, 16'h01FF, "GROUP_CELLS0 after a closing end");
    reg_expect(REG_QUEUE_CELLS, 16'd235, 16'h01FF, "QUEUE_CELLS p0 i0 after a closing end");

    // a new frame on the other port is refused at its first cell
    frame = add_frame(1, 64, -1);
    frame.refuse_sends = 1;
    repeat (200) @(posedge core_clk);
    if (model[1].nacks == 0) bench_fail("port 1 was not refused in a full group");
    reg_expect(REG_GROUP_CELLS, 16'd235, 16'h01FF, "GROUP_CELLS0 after a first-cell refusal");

    say("read out group 0");
    pri_en_value[0] = 8'hFF;
    pri_en_value[1] = 8'hFF;
    drain("refusal", 30000.0);
    reg_expect(REG_GROUP_CELLS, 16'd0, 16'h01FF, "GROUP_CELLS0 drained");

    // both ports of the group lose their open frames at the limit
    say("closing ends on both ports of a full group");
    pri_en_value[0] = 8'h00;
    pri_en_value[1] = 8'h00;
    add_frames(0, 114, 64, 64, 0);
    add_frames(1, 114, 64, 64, 0);
    wait_settled(0, 8000.0, "fill port 0");
    wait_settled(1, 8000.0, "fill port 1");
    check_cell_counts("228 cells in group 0", 0);
    partner[0].hold = 1;
    partner[1].hold = 1;
    frame = add_frame(0, 1004, -1);
    frame.refuse_sends = 1;
    frame = add_frame(1, 1004, -1);
    frame.refuse_sends = 1;
    #20;
    partner[0].hold = 0;
    partner[1].hold = 0;
    repeat (400) @(posedge core_clk);
    reg_read(REG_GROUP_CELLS, value);
    if (value[8:0] != 9'd236) bench_fail($sformatf("GROUP_CELLS0 reads %0d with two closing ends, expected 236", value[8:0]));
    begin
      bit [15:0] cells0;
      bit [15:0] cells1;
      reg_read(REG_QUEUE_CELLS, cells0);
      reg_read(REG_QUEUE_CELLS + 16'd8, cells1);
      if (cells0[8:0] + cells1[8:0] != 10'd236)
        bench_fail($sformatf("QUEUE_CELLS p0 %0d + p1 %0d do not sum to 236", cells0[8:0], cells1[8:0]));
    end
    say("group 0 holds 236 cells");
    pri_en_value[0] = 8'hFF;
    pri_en_value[1] = 8'hFF;
    drain("closing ends", 30000.0);
    reg_expect(REG_GROUP_CELLS, 16'd0, 16'h01FF, "GROUP_CELLS0 drained");
    reg_expect(REG_GROUP_CELLS + 16'd1, 16'd0, 16'h01FF, "GROUP_CELLS1 drained");
    check_errored();
    check_counters(0, 0, 2);
    check_counters(1, 0, 2);

    // hold most cells of each group on one port
    shared_group('{1, 2}, '{0, 3});
    shared_group('{0, 3}, '{1, 2});
    check_errored();
    for (int p = 0; p < PORTS; p++) check_counters(p, 0, 2);
  endtask

  // A cell freed by one reader must not release a cell that the other port
  // of the group still holds.
  task automatic shared_group(int held[2], int busy[2]);
    say($sformatf("ports %0d and %0d hold 180 cells, ports %0d and %0d churn", held[0], held[1], busy[0], busy[1]));
    for (int g = 0; g < 2; g++) begin
      pri_en_value[held[g]] = 8'h00;
      add_frames(held[g], 180, 64, 64, 0);
    end
    for (int g = 0; g < 2; g++) wait_settled(held[g], 8000.0, "hold cells");

    // free cells on the busy ports, then stall their readers
    for (int g = 0; g < 2; g++) add_frames(busy[g], 40, 64, 200, 0);
    for (int g = 0; g < 2; g++) wait_settled(busy[g], 8000.0, "churn");
    for (int g = 0; g < 2; g++) while (board[busy[g]].pending_total() != 0 || board[busy[g]].in_frame) #20;
    for (int g = 0; g < 2; g++) begin
      pri_en_value[busy[g]] = 8'h00;
      add_frames(busy[g], 8, 256, 256, 0);
    end
    for (int g = 0; g < 2; g++) wait_settled(busy[g], 8000.0, "stalled churn");
    #100;
    check_cell_counts($sformatf("ports %0d and %0d holding", held[0], held[1]));

    for (int q = 0; q < PORTS; q++) pri_en_value[q] = 8'hFF;
    drain("shared group", 30000.0);
    check_cell_counts("shared group drained");
  endtask

  // Wait for a rise on xoff or pause and return its launch time
  task automatic wait_rise(bit pause, int p, int i, int limit, output realtime when);
    for (int n = 0; n < limit; n++) begin
      @(posedge core_clk);
      if (pause ? pause_seen[p][i] : xoff_seen[p][i]) begin
        when = pause ? pause_rise[p][i] : xoff_rise[p][i];
        return;
      end
    end
    bench_fail($sformatf("tx%0d_%s[%0d] did not rise", p, pause ? "pause" : "xoff", i));
  endtask

  task automatic xoff_case(int p, int i, int threshold, int xon, int total);
    rxb_frame frames[$];
    rxb_frame previous;
    rxb_frame crossing;
    realtime reached;
    realtime rise;
    int most;
    int base;
    say($sformatf("XOFF on port %0d priority %0d at %0d cells", p, i, threshold));
    pri_en_value[p] = ~(8'h01 << i);
    for (int n = 0; n < total; n++) frames.push_back(add_frame(p, 64, i));
    wait_settled(p, 8000.0, "xoff fill");
    if (xoff_seen[p][i] == 0) bench_fail($sformatf("tx%0d_xoff[%0d] low with %0d cells", p, i, total));
    rise = xoff_rise[p][i];
    reached = frames[threshold - 1].first_time;
    if (rise < reached) bench_fail($sformatf("tx%0d_xoff[%0d] rose before the count reached %0d", p, i, threshold));
    if (cycles_between(reached, rise) > XOFF_LIMIT)
      bench_fail($sformatf("tx%0d_xoff[%0d] rose %0d core cycles after the block of the cell", p, i,
                           cycles_between(reached, rise)));
    say($sformatf("tx%0d_xoff[%0d] rose %0d core cycles after the block of the cell", p, i, cycles_between(reached, rise)));

    // bound the allocation by the ACK of the frame before
    // The allocation is not at the pins. The frame before ends ahead of this
    // frame's first request, and the engine answers an end on tx_ack three
    // cycles after it takes it, so the allocation comes no earlier than two
    // cycles after that ACK and the figure is an upper bound.
    previous = frames[threshold - 2];
    crossing = frames[threshold - 1];
    if (!previous.acked || previous.sends != 1 || crossing.sends != 1)
      bench_fail($sformatf("tx%0d_xoff[%0d]: frames seq %0d and %0d were not each sent once, the first ACKed", p, i,
                           previous.seq, crossing.seq));
    most = cycles_between(previous.acked_time, rise) + 2;
    if (most < 1) bench_fail($sformatf("tx%0d_xoff[%0d] rose before the allocation of the cell", p, i));
    if (most > xoff_latency_max) xoff_latency_max = most;
    if (most > XOFF_ALLOCATION_LIMIT)
      bench_fail($sformatf("tx%0d_xoff[%0d] rose up to %0d core cycles after the allocation of the cell (limit %0d)", p,
                           i, most, XOFF_ALLOCATION_LIMIT));
    say($sformatf("tx%0d_xoff[%0d] rose at most %0d core cycles after the allocation of the cell", p, i, most));
    for (int j = 0; j < PRIOS; j++) if (j != i && xoff_seen[p][j]) bench_fail($sformatf("tx%0d_xoff[%0d] high", p, j));

    // read slowly and watch the fall at XON
    base = board[p].eop_times.size();
    ready_every[p] = 6;
    pri_en_value[p] = 8'hFF;
    while (board[p].eop_times.size() < base + total - xon) begin
      @(posedge core_clk);
      if (board[p].eop_times.size() <= base + total - xon - 4 && !xoff_seen[p][i])
        bench_fail($sformatf("tx%0d_xoff[%0d] fell with %0d cells left", p, i, total - (board[p].eop_times.size() - base)));
    end
    repeat (XOFF_LIMIT) @(posedge core_clk);
    if (xoff_seen[p][i]) bench_fail($sformatf("tx%0d_xoff[%0d] still high at %0d cells", p, i, xon));
    ready_every[p] = 0;
    wait_settled(p, 8000.0, "xoff drain");
    say($sformatf("tx%0d_xoff[%0d] fell at XON", p, i));
  endtask

  task automatic pause_check(int p, rxb_send send, bit [7:0] bits, int quanta[8], bit [7:0] released);
    realtime rise;
    for (int i = 0; i < PRIOS; i++) begin
      if (bits[i] && quanta[i] > 0) begin
        wait_rise(1, p, i, 200, rise);
        if (rise < send.t_end || cycles_between(send.t_end, rise) > PAUSE_LIMIT)
          bench_fail($sformatf("tx%0d_pause[%0d] rose %0d core cycles after the frame", p, i,
                               cycles_between(send.t_end, rise)));
      end
    end
    repeat (PAUSE_LIMIT + 2) @(posedge core_clk);
    for (int i = 0; i < PRIOS; i++) begin
      if (released[i] && pause_seen[p][i]) bench_fail($sformatf("tx%0d_pause[%0d] not released", p, i));
      if (!bits[i] && !released[i] && pause_seen[p][i] && pause_rise[p][i] > send.t_end)
        bench_fail($sformatf("tx%0d_pause[%0d] rose without its enable bit", p, i));
    end
  endtask

  // Each timer counts 5.76 core cycles a quantum
  task automatic pause_duration(int p, int i, int quanta);
    realtime rise;
    real length;
    real low;
    real high;
    rise = pause_rise[p][i];
    while (pause_seen[p][i]) @(posedge core_clk);
    length = (pause_fall[p][i] - rise) / core_period;
    low = (quanta - 1) * 5.76 - 2.0;
    high = quanta * 5.76 + 2.0;
    if (length < low || length > high)
      bench_fail($sformatf("tx%0d_pause[%0d] high for %0.1f core cycles, %0d quanta allow %0.1f to %0.1f", p, i, length,
                           quanta, low, high));
    say($sformatf("tx%0d_pause[%0d] held %0.1f core cycles for %0d quanta", p, i, length, quanta));
  endtask

  task automatic pause_on_port(int p, int time_quanta);
    rxb_send send;
    int quanta[8];
    foreach (quanta[i]) quanta[i] = time_quanta;
    send_control(p, new_pause_frame(p, time_quanta), send);
    pause_check(p, send, 8'hFF, quanta, 8'h00);
    for (int i = 0; i < PRIOS; i++) pause_duration(p, i, time_quanta);
  endtask

  task automatic send_control(int p, rxb_frame frame, output rxb_send send);
    realtime start;
    partner[p].last_control = null;
    partner[p].control.push_back(frame);
    start = $realtime;
    while (partner[p].last_control == null || !partner[p].last_control.ended) begin
      #5;
      if ($realtime - start > 4000.0) bench_fail("control frame was not sent");
    end
    send = partner[p].last_control;
  endtask

  task automatic run_pause();
    rxb_send send;
    int quanta[8];
    bit [7:0] none;
    none = 8'h00;

    // XOFF and XON at the reset thresholds, then programmed ones
    nack_forbidden = 0;
    xoff_case(0, 2, 48, 32, 56);
    reg_write(REG_XOFF, 16'd10);
    reg_write(REG_XON, 16'd4);
    reg_expect(REG_XOFF, 16'd10, 16'h01FF, "XOFF_THRESHOLD");
    reg_expect(REG_XON, 16'd4, 16'h01FF, "XON_THRESHOLD");
    xoff_case(3, 7, 10, 4, 14);
    reg_write(REG_XOFF, 16'd6);
    reg_write(REG_XON, 16'd10);
    xoff_case(1, 3, 6, 5, 9);

    // PAUSE in traffic loads every timer
    say("PAUSE frame in traffic");
    add_frames(1, 20, 64, 400, 50);
    #200;
    foreach (quanta[i]) quanta[i] = 90;
    send_control(1, new_pause_frame(1, 90), send);
    pause_check(1, send, 8'hFF, quanta, none);
    for (int i = 0; i < PRIOS; i++) pause_duration(1, i, 90);

    // each port counts its own quanta
    say("PAUSE frames on ports 0 and 3");
    fork
      pause_on_port(0, 40);
      pause_on_port(3, 40);
    join

    // PFC loads the enabled timers only, time zero releases
    say("PFC frames");
    add_frames(2, 20, 64, 400, 50);
    foreach (quanta[i]) quanta[i] = 20 + 10 * i;
    send_control(2, new_pfc_frame(2, 8'hA5, quanta), send);
    pause_check(2, send, 8'hA5, quanta, none);
    foreach (quanta[i]) quanta[i] = 0;
    send_control(2, new_pfc_frame(2, 8'h80, quanta), send);
    pause_check(2, send, 8'h00, quanta, 8'h80);
    foreach (quanta[i]) quanta[i] = 20 + 10 * i;
    pause_duration(2, 0, 20);
    pause_duration(2, 2, 40);
    pause_duration(2, 5, 70);

    // control frames that must not act
    say("PAUSE with a bad FCS, a short PFC and an unknown opcode");
    begin
      rxb_frame frame;
      byte unsigned params[$];
      frame = new_pause_frame(2, 200);
      frame.bytes[frame.length - 1] ^= 8'hFF;
      send_control(2, frame, send);
      foreach (quanta[i]) quanta[i] = 300;
      frame = new_pfc_frame(2, 8'hFF, quanta);
      frame.length = 60;
      frame.bytes = new[60](frame.bytes);
      frame.seal();
      send_control(2, frame, send);
      params.push_back(8'h01);
      params.push_back(8'h00);
      frame = new_control_frame(2, 16'h0002, params, 64);
      send_control(2, frame, send);
      repeat (PAUSE_LIMIT + 4) @(posedge core_clk);
      if (tx_pause[2] != 8'h00) bench_fail($sformatf("tx2_pause 0x%02h after frames that must not act", tx_pause[2]));
    end

    // inside a replay window, PFC and PAUSE still act and draw no NACK
    say("PFC and PAUSE inside a replay window");
    for (int round = 0; round < 2; round++) begin
      rxb_frame frame;
      int nacks;
      nacks = model[3].nacks;
      while (tx_pause[3] != 8'h00) @(posedge core_clk);
      for (int n = 0; n < 12; n++) begin
        frame = add_frame(3, 400, 5);
        if (n == 2) frame.fcs_bad_sends = 1;
      end
      while (!model[3].waiting) @(posedge core_clk);
      foreach (quanta[i]) quanta[i] = 0;
      quanta[3] = 50;
      if (round == 0) send_control(3, new_pfc_frame(3, 8'h08, quanta), send);
      else send_control(3, new_pause_frame(3, 50), send);
      if (!model[3].waiting) say("note: replay ended before the control frame");
      for (int i = 0; i < PRIOS; i++) if (round == 1) quanta[i] = 50;
      pause_check(3, send, round == 0 ? 8'h08 : 8'hFF, quanta, none);
      wait_settled(3, 10000.0, "replay window");
      if (model[3].nacks != nacks + 1) bench_fail($sformatf("port 3 sent %0d NACKs in a window with one error",
                                                          model[3].nacks - nacks));
    end
    drain("pause", 20000.0);
    check_errored();
    check_counters(0, 2, 1);
    check_counters(1, 0, 1);
    check_counters(3, 5, 1);
  endtask

  // Give ports 2 and 3 the frames of ports 0 and 1
  task automatic mirror_frames(int count, int min_length, int max_length);
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < count; n++) begin
        int length;
        int pcp;
        length = $urandom_range(max_length, min_length);
        pcp = ($urandom_range(1, 0) == 1) ? int'($urandom_range(7, 0)) : -1;
        void'(add_frame(p, length, pcp));
        void'(add_frame(p + 2, length, pcp));
      end
    end
  endtask

  // ports that have sent their frame in a sweep step
  int sweep_started = 0;

  // Release every rx reset at once and start one frame on edge e3 + shift of
  // each port, so that over the sweep a start block falls on every edge of the
  // flush, which ends at most 16 rx_clk and 16 core_clk cycles after e3.
  task automatic rx_reset_sweep(int last_shift);
    for (int shift = 0; shift <= last_shift; shift++) begin

      // A dropped frame may stay unanswered, so wait only for its replay to be acknowledged
      for (int p = 0; p < PORTS; p++) while (!partner[p].idle()) #10;

      // Reset every rx side between edges. A frame that the flush drops is
      // sent again after a short timeout.
      @(negedge rx_clk[0]);
      for (int p = 0; p < PORTS; p++) begin
        partner[p].hold = 1;
        partner[p].uncertain_sends = 1;
        partner[p].timeout = 100.0;
        void'(add_frame(p, 64 + 16 * (shift % 4), -1));
      end
      rx_rst_n = '{default: 1'b0};
      #20.0;
      @(negedge rx_clk[0]);
      rx_rst_n = '{default: 1'b1};

      // Release the partner after edge e1 + shift. It drives its start block
      // after edge e2 + shift, and the block is taken at e3 + shift.
      for (int p = 0; p < PORTS; p++) begin
        fork
          automatic int port = p;
          begin
            longint target;

            // Count edges in the lane's own process, because an event on an element picked by an
            // automatic index can fire on the edges of the other rx clocks.
            target = rx_edges[port] + 1 + shift;
            while (rx_edges[port] < target) #0.1;
            #0.2;
            partner[port].resume($realtime);
            sweep_started++;
          end
        join_none
      end
      while (sweep_started < PORTS) #1;
      sweep_started = 0;
    end
    for (int p = 0; p < PORTS; p++) wait_settled(p, 4000.0, "after the rx reset sweep");
    for (int p = 0; p < PORTS; p++) begin
      partner[p].uncertain_sends = 0;
      partner[p].timeout = 300.0;
    end
    say($sformatf("rx resets with a start block at e3 to e%0d on every port, groups alike", 3 + last_shift));
  endtask

  task automatic run_resets();
    bit [15:0] value;

    // mirrored traffic, then every rx side reset at once
    say("same frames on ports 0 and 2, and on ports 1 and 3");
    mirror_on = 1;
    mirror_frames(40, 64, 600);
    drain("mirrored frames", 30000.0);
    rx_reset_sweep(28);
    mirror_on = 0;

    // cut a MAC control frame with an rx reset
    say("rx reset inside a MAC control frame on every port");
    for (int p = 0; p < PORTS; p++) add_frames(p, 4, 64, 200, 0);
    for (int p = 0; p < PORTS; p++) wait_settled(p, 8000.0, "before the control frames");
    for (int p = 0; p < PORTS; p++) begin
      byte unsigned params[$];
      params.push_back(8'h00);
      params.push_back(8'(p));
      partner[p].control.push_back(new_control_frame(p, 16'h0002, params, 1500));
      while (partner[p].current == null || $realtime - partner[p].current.t_start < 30.0 + 15.0 * p) #1;
      rx_reset_pulse(p, 40.0);
    end
    for (int p = 0; p < PORTS; p++) add_frames(p, 4, 64, 200, 0);
    drain("control frames cut", 10000.0);
    for (int p = 0; p < PORTS; p++) check_counters(p, 0, 1);

    // reset each rx side in mid-frame
    say("rx reset in mid-frame on every port, other ports running");
    for (int p = 0; p < PORTS; p++) add_frames(p, 80, 64, 1518, 50);
    for (int n = 0; n < PORTS; n++) begin
      int p;
      p = (n + 1) % PORTS;
      while (partner[p].current == null || partner[p].current.frame.control ||
             $realtime - partner[p].current.t_start < 20.0 + 25.0 * n) #1;
      rx_reset_pulse(p, 40.0);
    end
    drain("rx reset", 30000.0);
    for (int p = 0; p < PORTS; p++) check_retry_registers(p);

    // core reset in mid-traffic, a ring command inside it
    say("core_rst_n in mid-traffic");
    reg_write(REG_XOFF, 16'd60);
    reg_write(REG_PORT_CONFIG + 16'd3, 16'd6);
    for (int p = 0; p < PORTS; p++) add_frames(p, 60, 64, 1518, (p == 3) ? 100 : 50);
    #1500;
    core_reset_pulse(200.0, 1);
    resume_after_core_reset(1);
    reg_expect(REG_XOFF, 16'h0030, 16'hFFFF, "XOFF_THRESHOLD after core reset");
    reg_expect(REG_PORT_CONFIG + 16'd3, 16'h0000, 16'hFFFF, "PORT_CONFIG3 after core reset");
    drain("core reset", 40000.0);
    for (int p = 0; p < PORTS; p++) check_retry_registers(p);

    // ring reset while the node holds a write
    say("ring_rst_n during a ring command");
    reg_write(REG_XON, 16'd25);
    begin
      realtime sent;
      ring_send({1'b1, 15'h0000}, REG_PORT_CONFIG + 16'd3, 16'd6, sent);
      ring_rst_n = 0;
      ring_in_reset = 1;
      #40;
      ring_flits.delete();
      #0.9;
      ring_rst_n = 1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      ring_in_reset = 0;
      if (ring_received.size() != 0) bench_fail("ring answered a command dropped by ring reset");
    end
    // a header in the first cycle after the reset
    begin
      ring_packet_t packet;
      #0.1;
      ring_in_valid = 1;
      ring_in_data = 16'h0000;
      @(posedge ring_clk);
      #0.1;
      ring_in_data = REG_PORT_CONFIG + 16'd3;
      @(posedge ring_clk);
      #0.1;
      ring_in_data = 16'h0000;
      @(posedge ring_clk);
      #0.1;
      ring_in_valid = 0;
      ring_receive(packet, "read after ring reset");
      if (packet.header != 16'h4000 || packet.address != REG_PORT_CONFIG + 16'd3)
        bench_fail($sformatf("ring: first command after ring reset answered 0x%04h", packet.header));
      if (packet.data != 16'd0 && packet.data != 16'd6)
        bench_fail($sformatf("PORT_CONFIG3 reads 0x%04h after a write cut by ring reset", packet.data));
    end
    reg_expect(REG_XON, 16'd25, 16'h01FF, "XON_THRESHOLD kept through ring reset");
    reg_read(REG_ID, value);
    if (value != 16'h5258) bench_fail("ID after ring reset");
    check_errored();
    for (int p = 0; p < PORTS; p++) check_counters(p, 0, 1);
  endtask

  task automatic run_stop();
    realtime seen;
    realtime answered;
    longint count;
    bit [15:0] value;

    // Restart every port with a frame at each edge around the end of the flush. The
    // ports of each pair must drop the same frames in the hold-off.
    say("restart every port with a frame at each edge around the end of the flush");
    mirror_on = 1;
    restart_sweep(RESTART_SHIFT_FIRST, RESTART_SHIFT_LAST);
    ports_stop(4'hF);
    ports_restart(4'hF);
    drain("restart sweep", 20000.0);
    begin
      longint dropped [PORTS];
      int restart_frames;
      restart_frames = RESTART_ROUNDS * (RESTART_SHIFT_LAST - RESTART_SHIFT_FIRST + 1);
      for (int p = 0; p < PORTS; p++) read_counter(p, 0, 3, 1, dropped[p]);
      for (int p = 0; p < 2; p++) begin
        if (dropped[p] != dropped[p + 2])
          bench_fail($sformatf("port %0d dropped %0d frames in the hold-off and port %0d dropped %0d", p, dropped[p],
                               p + 2, dropped[p + 2]));
      end
      for (int p = 0; p < PORTS; p++) begin
        if (dropped[p] == 0 || dropped[p] >= restart_frames)
          bench_fail($sformatf("port %0d took %0d of %0d frames, so the sweep missed the end of the flush", p,
                               dropped[p], restart_frames));
      end
      say($sformatf("ports took %0d, %0d, %0d and %0d of %0d frames in the hold-off", dropped[0], dropped[1],
                    dropped[2], dropped[3], restart_frames));
    end
    mirror_on = 0;

    // stop port 1 in mid-frame, read its buffer while it is down
    say("stop port 1 in mid-frame");
    pri_en_value[1] = 8'h00;
    for (int p = 0; p < PORTS; p++) add_frames(p, 40, 1000, 1518, 0);
    while (partner[1].sent_frames < 4) #10;
    while (partner[1].current == null || $realtime - partner[1].current.t_start < 30.0) #1;
    partner[1].uncertain_sends = 1;
    partner[1].cut_current($realtime);
    model[1].disrupt($realtime, 100.0);
    partner[1].hold = 1;
    enable_value[1] = 0;
    reg_write(REG_PORT_ENABLE, enable_value);
    wait_status(1, 0, 3000.0, seen);
    port_down[1] = 1;
    say("port 1 down");
    read_counter(1, 0, 0, 1, count);
    if (count != 0) bench_fail($sformatf("counter of down port 1 reads %0d", count));
    reg_read(REG_PORT_STATUS, value);
    if (value[5] != 1 || value[1] != 0) bench_fail($sformatf("PORT_STATUS 0x%04h with port 1 down", value));
    pri_en_value[1] = 8'hFF;
    repeat (600) @(posedge core_clk);
    if (board[1].delivered_frames == 0) bench_fail("frames of the down port were not read");
    port_restart(1);
    drain("stop port 1", 40000.0);

    // stop port 2 while its rx_clk is stopped
    say("stop port 2 with rx_clk2 stopped");
    add_frames(2, 20, 1000, 1518, 0);
    add_frames(0, 20, 64, 1518, 0);
    while (partner[2].current == null || $realtime - partner[2].current.t_start < 30.0) #1;

    // Halt the clock while it is high. Halted low it never gives the falling
    // edge waited for below, and the run hangs.
    @(posedge rx_clk[2]);
    #0.1;
    rx_stop[2] = 1;
    @(negedge rx_clk[2]);
    partner[2].disrupt($realtime);
    model[2].disrupt($realtime, 100.0);
    enable_value[2] = 0;
    reg_write(REG_PORT_ENABLE, enable_value);
    answered = $realtime;
    wait_status(2, 0, 3000.0, seen);
    if (cycles_between(answered, seen) > 256 + 160)
      bench_fail($sformatf("port 2 went down %0d core cycles after the stop", cycles_between(answered, seen)));
    port_down[2] = 1;
    say($sformatf("port 2 down %0d core cycles after the write", cycles_between(answered, seen)));
    read_counter(2, 0, 0, 1, count);
    if (count != 0) bench_fail($sformatf("counter of down port 2 reads %0d", count));
    rx_stop[2] = 0;
    #300;
    port_restart(2);
    drain("stop port 2", 40000.0);
    for (int p = 0; p < 3; p++) check_retry_registers(p);
    check_errored();
    check_counters(0, 0, 1);
    check_counters(1, 0, 1);
    check_counters(2, 0, 1);

    // stop every port twice in mid-frame
    say("stop and restart every port in mid-frame");
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < PORTS; p++) stop_in_frame(p, 6.0 + 22.0 * ((p + 2 * round) % 4));
    drain("stops on every port", 40000.0);

    // Halt the rx clocks at each word of a cell in turn, so that in one round
    // the core side must close a frame whose stored cells have all left.
    for (int round = 0; round < 4; round++) halted_round(round);
    drain("halted rx clocks", 40000.0);
    for (int p = 0; p < PORTS; p++) check_retry_registers(p);
    check_errored();
    for (int p = 0; p < PORTS; p++) check_counters(p, 0, 2);
  endtask

  // Stop every port in the mask between frames
  task automatic ports_stop(bit [3:0] ports);
    realtime seen;
    for (int p = 0; p < PORTS; p++) if (ports[p]) partner[p].hold = 1;
    for (int p = 0; p < PORTS; p++) while (ports[p] && partner[p].current != null) #5;
    enable_value[3:0] &= ~ports;
    reg_write(REG_PORT_ENABLE, enable_value);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      wait_status(p, 0, 3000.0, seen);
      port_down[p] = 1;
    end
  endtask

  // The partners of the restart sweep are released this many rx_clk edges after the write to
  // PORT_ENABLE begins. With the present ring and stop path the end of the flush falls between
  // 25 and 26, and the run fails if it leaves this window.
  localparam int RESTART_SHIFT_FIRST = 23;
  localparam int RESTART_SHIFT_LAST = 28;
  localparam int RESTART_ROUNDS = 8;

  // Start every port again and again, with one frame whose partner is released
  // shift edges after the write to PORT_ENABLE begins. Over the sweep a start
  // block meets the end of the flush on every port.
  task automatic restart_sweep(int first_shift, int last_shift);
    for (int step = 0; step < RESTART_ROUNDS * (last_shift - first_shift + 1); step++) begin
      int round;
      int shift;
      round = step / (last_shift - first_shift + 1);
      shift = first_shift + step % (last_shift - first_shift + 1);
      ports_stop(4'hF);

      // The ring and the rx clocks come back into step every eight ring_clk cycles,
      // so move the write by one ring_clk cycle a round.
      repeat (round + 8 - (ring_cycles % 8)) @(posedge ring_clk);

      // queue one frame a port, released on edge shift of the write
      for (int p = 0; p < PORTS; p++) begin
        partner[p].uncertain_sends = 1;
        void'(add_frame(p, 64, -1));
      end
      for (int p = 0; p < PORTS; p++) begin
        fork
          automatic int port = p;
          begin
            longint target;
            target = rx_edges[port] + shift;
            while (rx_edges[port] < target) #0.1;
            #0.2;
            partner[port].resume($realtime);
            while (partner[port].current == null) #0.5;
            partner[port].hold = 1;
            sweep_started++;
          end
        join_none
      end

      // start every port
      enable_value[3:0] = 4'hF;
      reg_write(REG_PORT_ENABLE, enable_value);
      for (int p = 0; p < PORTS; p++) port_down[p] = 0;
      while (sweep_started < PORTS) #1;
      sweep_started = 0;
      if (shift == last_shift) say($sformatf("restart round %0d of %0d done", round + 1, RESTART_ROUNDS));
    end
  endtask

  // Stop port p some time into a frame, feed it while down, then restart it
  task automatic stop_in_frame(int p, realtime into);
    realtime seen;
    for (int q = 0; q < PORTS; q++) add_frames(q, 5, 600, 1400, 0);
    while (partner[p].current == null || partner[p].current.frame.control ||
           $realtime - partner[p].current.t_start < into) #1;
    partner[p].uncertain_sends = 1;
    partner[p].cut_current($realtime);
    model[p].disrupt($realtime, 100.0);
    partner[p].hold = 1;
    enable_value[p] = 0;
    reg_write(REG_PORT_ENABLE, enable_value);
    wait_status(p, 0, 3000.0, seen);
    port_down[p] = 1;
    say($sformatf("port %0d down, stopped %0.0f ns into a frame", p, into));
    check_status($sformatf("with port %0d down", p));
    check_down_counters(p);

    // feed the down port, which must ignore it
    partner[p].hold = 0;
    #250;
    partner[p].hold = 1;
    while (partner[p].current != null) #5;
    port_restart(p);
    check_status($sformatf("after port %0d restarted", p));
  endtask

  // Halt one rx clock a few cycles after the third cell of a frame began
  task automatic halt_lane(int p, int extra);
    forever begin
      @(posedge rx_clk[p]);
      if (partner[p].current != null && !partner[p].current.frame.control && partner[p].current.cell_times.size() == 3)
        break;
    end
    repeat (extra) @(posedge rx_clk[p]);
    #0.1;
    rx_stop[p] = 1;
    @(negedge rx_clk[p]);
    partner[p].disrupt($realtime);
    model[p].disrupt($realtime, 100.0);
  endtask

  task automatic halted_round(int round);
    realtime answered;
    say($sformatf("halt every rx clock in mid-frame, round %0d", round));
    for (int p = 0; p < PORTS; p++) add_frames(p, 6, 1000, 1400, 0);
    fork
      halt_lane(0, round % 4);
      halt_lane(1, (round + 1) % 4);
      halt_lane(2, (round + 2) % 4);
      halt_lane(3, (round + 3) % 4);
    join
    enable_value[3:0] = 4'h0;
    reg_write(REG_PORT_ENABLE, enable_value);
    answered = $realtime;

    // A read that begins after the timeout and the drain must see every port down.
    forever begin
      bit [15:0] status;
      realtime begun;
      begun = $realtime;
      reg_read(REG_PORT_STATUS, status);
      if (status[7:0] == 8'hF0) break;
      if (cycles_between(answered, begun) > 256 + 100)
        bench_fail($sformatf("PORT_STATUS 0x%02h %0d core cycles after stopping halted ports", status[7:0],
                             cycles_between(answered, begun)));
    end
    say($sformatf("every port down %0d core cycles after the write", cycles_between(answered, $realtime)));
    for (int p = 0; p < PORTS; p++) port_down[p] = 1;
    check_status("with every rx clock halted");
    for (int p = 0; p < PORTS; p++) check_down_counters(p);
    for (int p = 0; p < PORTS; p++) rx_stop[p] = 0;
    #300;
    ports_restart(4'hF);
    check_status("after the halted round");
  endtask

  task automatic run_ring();
    bit [15:0] value;
    bit [15:0] unmapped[] = '{16'h0006, 16'h0007, 16'h000C, 16'h000F, 16'h0038, 16'h0042, 16'h0100, 16'h0FFF,
                              16'h1003, 16'h10FF, 16'h1400, 16'h2000, 16'h8000, 16'hFFFF};

    say("reset values");
    reg_expect(REG_ID, 16'h5258, 16'hFFFF, "ID");
    reg_expect(REG_PORT_ENABLE, 16'h000F, 16'h000F, "PORT_ENABLE");
    reg_expect(REG_PORT_STATUS, 16'h000F, 16'h00FF, "PORT_STATUS");
    reg_expect(REG_ERROR_STATUS, 16'h0000, 16'h0001, "ERROR_STATUS");
    reg_expect(REG_XOFF, 16'h0030, 16'h01FF, "XOFF_THRESHOLD");
    reg_expect(REG_XON, 16'h0020, 16'h01FF, "XON_THRESHOLD");
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(REG_PORT_CONFIG + 16'(p), 16'h0000, 16'h0007, "PORT_CONFIG");
      reg_expect(REG_RETRY_STATE + 16'(2 * p), 16'h0000, 16'h0003, "RETRY_STATE");
      reg_expect(REG_RETRY_EXPECTED + 16'(2 * p), 16'h0000, 16'hFFFF, "RETRY_EXPECTED");
      reg_expect(counter_address(p, p, 0, 0), 16'h0000, 16'hFFFF, "COUNTER");
    end
    check_cell_counts("after reset");

    say("unmapped addresses and read-only registers");
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], 16'hFFFF);
      reg_expect(unmapped[n], 16'h0000, 16'hFFFF, $sformatf("unmapped 0x%04h", unmapped[n]));
    end
    reg_write(REG_ID, 16'h0000);
    reg_write(REG_PORT_STATUS, 16'h0000);
    reg_write(REG_QUEUE_CELLS + 16'd5, 16'h0055);
    reg_write(REG_GROUP_CELLS, 16'h0077);
    reg_write(REG_RETRY_EXPECTED, 16'h1234);
    reg_write(counter_address(1, 0, 0, 0), 16'h0042);
    reg_expect(REG_ID, 16'h5258, 16'hFFFF, "ID after a write");
    reg_expect(REG_PORT_STATUS, 16'h000F, 16'h00FF, "PORT_STATUS after a write");
    reg_expect(REG_QUEUE_CELLS + 16'd5, 16'h0000, 16'h01FF, "QUEUE_CELLS after a write");
    reg_expect(REG_GROUP_CELLS, 16'h0000, 16'h01FF, "GROUP_CELLS after a write");
    reg_expect(REG_RETRY_EXPECTED, 16'h0000, 16'hFFFF, "RETRY_EXPECTED after a write");
    reg_expect(counter_address(1, 0, 0, 0), 16'h0000, 16'hFFFF, "COUNTER after a write");
    reg_expect(REG_XOFF, 16'h0030, 16'h01FF, "XOFF_THRESHOLD after unmapped writes");

    say("read-write registers and W1C");
    reg_write(REG_XOFF, 16'h0155);
    reg_write(REG_XON, 16'h00AA);
    reg_expect(REG_XOFF, 16'h0155, 16'h01FF, "XOFF_THRESHOLD");
    reg_expect(REG_XON, 16'h00AA, 16'h01FF, "XON_THRESHOLD");
    reg_write(REG_ERROR_STATUS, 16'hFFFF);
    reg_expect(REG_ERROR_STATUS, 16'h0000, 16'h0001, "ERROR_STATUS after W1C");
    reg_write(REG_XOFF, 16'h0030);
    reg_write(REG_XON, 16'h0020);

    // commands for other nodes and responses pass through
    say("hop count and responses are forwarded");
    begin
      ring_packet_t packet;
      realtime sent;
      ring_send({1'b1, 7'h00, 8'd1}, REG_XOFF, 16'h0011, sent);
      ring_receive(packet, "forwarded write");
      if (packet.header != {1'b1, 7'h00, 8'd0} || packet.address != REG_XOFF || packet.data != 16'h0011)
        bench_fail($sformatf("forwarded packet 0x%04h 0x%04h 0x%04h", packet.header, packet.address, packet.data));
      if (int'((packet.first - sent) / ring_period + 0.5) != 2)
        bench_fail($sformatf("ring forwarding took %0.1f cycles", (packet.first - sent) / ring_period));
      ring_send({1'b0, 7'h00, 8'd200}, REG_ID, 16'h3333, sent);
      ring_receive(packet, "forwarded read");
      if (packet.header != {1'b0, 7'h00, 8'd199} || packet.data != 16'h3333) bench_fail("forwarded read changed");
      ring_send({1'b1, 1'b1, 6'h00, 8'd0}, REG_XON, 16'h0001, sent);
      ring_receive(packet, "response");
      if (packet.header != {1'b1, 1'b1, 6'h00, 8'd0} || packet.data != 16'h0001) bench_fail("response changed");
      ring_send({1'b0, 1'b1, 1'b1, 5'h00, 8'd5}, REG_ID, 16'h0002, sent);
      ring_receive(packet, "error response");
      if (packet.header != {1'b0, 1'b1, 1'b1, 5'h00, 8'd5} || packet.data != 16'h0002) bench_fail("error response changed");
      reg_expect(REG_XOFF, 16'h0030, 16'h01FF, "XOFF_THRESHOLD after a forwarded write");
      reg_expect(REG_XON, 16'h0020, 16'h01FF, "XON_THRESHOLD after a forwarded response");
    end

    // accesses during traffic, counts frozen with both ports and both readers busy
    say("register accesses during traffic");
    nack_forbidden = 1;
    for (int q = 0; q < PORTS; q++) begin
      ready_percent[q] = 80;
      board[q].errored_forbidden = 1;
      partner[q].extra_idle = 3;
    end
    for (int p = 0; p < PORTS; p++) add_frames(p, 150, 64, 400, 100);
    for (int n = 0; n < 5; n++) begin
      reg_expect(REG_ID, 16'h5258, 16'hFFFF, "ID during traffic");
      reg_write(REG_XOFF, 16'(100 + n));
      reg_write(REG_PORT_CONFIG + 16'(n % PORTS), 16'(n));
      reg_expect(REG_XOFF, 16'(100 + n), 16'h01FF, "XOFF_THRESHOLD during traffic");
      reg_expect(REG_PORT_STATUS, 16'h000F, 16'h00FF, "PORT_STATUS during traffic");
      reg_read(REG_GROUP_CELLS, value);
      if (value[8:0] > 236) bench_fail($sformatf("GROUP_CELLS0 reads %0d", value[8:0]));
    end
    for (int p = 0; p < PORTS; p++) while (partner[p].fresh.size() > 16) #20;
    for (int q = 0; q < PORTS; q++) pri_en_value[q] = 8'h0F;
    for (int p = 0; p < PORTS; p++) wait_settled(p, 20000.0, "traffic");
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 4; i++)
        while (board[p].expected[i].size() != 0 || board[p].in_frame) @(posedge core_clk);
    #100;
    check_cell_counts("upper priorities held");
    for (int q = 0; q < PORTS; q++) pri_en_value[q] = 8'hFF;
    drain("ring traffic", 30000.0);
    check_cell_counts("drained");
    for (int p = 0; p < PORTS; p++) check_retry_registers(p);
    for (int p = 0; p < PORTS; p++) check_counters(p, p + 3, 3);
  endtask

  task automatic run_overflow();
    say("slow core clock, back-to-back frames overflow the FIFOs");
    latency_enforced = 0;
    deadline_cycles = 160;
    // a frame can vanish whole in a full FIFO, so every send may be lost
    for (int p = 0; p < PORTS; p++) begin
      partner[p].uncertain_sends = 1;
      partner[p].holdoff = 80.0;
      add_frames(p, 80, 64, 64, 0);
    end
    drain("overflow", 60000.0);
    for (int p = 0; p < PORTS; p++) begin
      say($sformatf("port %0d: %0d NACKs, %0d replays", p, model[p].nacks, partner[p].replays));
      if (model[p].nacks == 0) bench_fail($sformatf("port %0d never overflowed", p));
    end
    check_errored();
    for (int p = 0; p < PORTS; p++) check_counters(p, 0, 1);
  endtask

  task automatic run_resync();
    // numbering reaches 1000 at the reset
    say("core reset with the partners near sequence 1000");
    for (int p = 0; p < PORTS; p++) begin
      partner[p].next_seq = 985 + p;
      add_frames(p, 50, 64, 600, 50);
    end
    while (partner[0].next_seq < 1000) #5;
    core_reset_pulse(120.0, 0);
    resume_after_core_reset(0);
    drain("resync at 1000", 30000.0);
    for (int p = 0; p < PORTS; p++) check_retry_registers(p);

    // renumber while idle, then a reset in traffic near 40,000
    say("core reset with the partners near sequence 40000");
    core_reset_pulse(60.0, 0);
    for (int p = 0; p < PORTS; p++) partner[p].next_seq = 39990 + 7 * p;
    resume_after_core_reset(0);
    for (int p = 0; p < PORTS; p++) add_frames(p, 50, 64, 600, 50);
    while (partner[0].next_seq < 40000) #5;
    core_reset_pulse(120.0, 0);
    resume_after_core_reset(0);
    drain("resync at 40000", 30000.0);
    for (int p = 0; p < PORTS; p++) begin
      check_retry_registers(p);
      check_counters(p, 0, 1);
    end
    check_errored();

    // compare the end of the hold-off after a functional and a test-mode core reset
    say("end of the hold-off after a core reset, functional and in test mode");
    for (int round = 0; round < EDGE_ROUNDS; round++) begin
      int functional [PORTS];
      int bypassed [PORTS];
      holdoff_edge_flood(round, 0, functional);
      holdoff_edge_flood(round, 1, bypassed);
      for (int p = 0; p < PORTS; p++) begin
        if (functional[p] - bypassed[p] < 1 || functional[p] - bypassed[p] > 2)
          bench_fail($sformatf("port %0d checked flood frame %0d first after a functional reset, %0d in test mode (round %0d)",
                               p, functional[p], bypassed[p], round));
      end
      say($sformatf("hold-off round %0d: first frame checked %0d/%0d, %0d/%0d, %0d/%0d and %0d/%0d, functional/test mode",
                    round, functional[0], bypassed[0], functional[1], bypassed[1], functional[2], bypassed[2],
                    functional[3], bypassed[3]));
    end
    test_mode = 0;

    // end each port's wait with frame N
    for (int p = 0; p < PORTS; p++) begin
      rxb_frame frame;
      rxb_send send;
      frame = new_data_frame(p, 64, -1, default_prio[p]);
      frame.seq = model[p].nacked;
      send = new();
      send.frame = frame;
      send.seq = frame.seq;
      send.expect_kind = EXPECT_ACK;
      send.expect_seq = frame.seq;
      board[p].expect_frame(frame);
      partner[p].scripted.push_back(send);
      partner[p].resume($realtime);
    end
    drain("after the hold-off rounds", 10000.0);
    for (int p = 0; p < PORTS; p++) begin
      check_retry_registers(p);
      check_counters(p, 0, 1);
      partner[p].empty_numbered = 0;
      board[p].errored_allowed.delete();
    end
    check_errored();
  endtask

  // Test mode hands the core reset straight to every flip-flop, so the hold-off
  // ends two core cycles earlier than after a functional reset. The rx clocks
  // return to the same phase against core_clk every 36 core cycles, so both
  // resets of a round are released at the same phase.
  localparam int EDGE_ROUNDS = 3;
  localparam int EDGE_FLOOD_CYCLES = 985;
  localparam int EDGE_FLOOD_FRAMES = 40;

  // Flood every port with numbered empty frames, one an rx cycle, across the
  // end of the hold-off. The first frame checked is in order with a CRC
  // error, so the number in its NACK tells which start block got through.
  task automatic holdoff_edge_flood(int round, bit test, output int first_checked [PORTS]);
    realtime leave_time;
    realtime flood_time;
    int base;

    for (int p = 0; p < PORTS; p++)
      if (!port_settled(p)) bench_fail($sformatf("port %0d busy before hold-off round %0d", p, round));

    // release at the phase of the round
    @(negedge core_clk);
    while (core_cycles % 36 != 7 * round) @(negedge core_clk);
    test_mode = test;
    core_reset_pulse(60.0, 0, test ? 1 : 3);
    leave_time = model[0].holdoff_begin;

    // queue the flood
    base = 2000 * (round + 1) + (test ? 1000 : 0);
    for (int p = 0; p < PORTS; p++) begin
      partner[p].empty_frame = new_data_frame(p, 0, -1, default_prio[p]);
      board[p].errored_allowed.push_back(partner[p].empty_frame);
      partner[p].empty_seq = base;
      partner[p].empty_numbered = 1;
      partner[p].empty_sent.delete();
      partner[p].empty_count = EDGE_FLOOD_FRAMES;
    end

    // start it on each lane's first edge a fixed time after the release
    flood_time = core_release_time + EDGE_FLOOD_CYCLES * core_period;
    #(flood_time - $realtime);
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          longint target;
          target = rx_edges[port] + 1;
          while (rx_edges[port] < target) #0.1;
          #0.2;
          partner[port].resume($realtime);
          sweep_started++;
        end
      join_none
    end
    while (sweep_started < PORTS) #1;
    sweep_started = 0;
    for (int p = 0; p < PORTS; p++) while (!partner[p].idle()) #5;
    repeat (ACK_LIMIT + 8) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) partner[p].hold = 1;

    // bound the first start block checked by edges 997 and 1024 after leaving reset
    for (int p = 0; p < PORTS; p++) begin
      int k;
      real first_on;
      real last_dropped_on;
      if (!model[p].synced)
        bench_fail($sformatf("port %0d checked none of %0d frames across the end of the hold-off", p, EDGE_FLOOD_FRAMES));
      k = seq_distance(model[p].nacked, base);
      if (k == 0 || k >= partner[p].empty_sent.size())
        bench_fail($sformatf("port %0d checked flood frame %0d, so the flood missed the end of the hold-off", p, k));
      first_on = (partner[p].empty_sent[k].t_start + DRIVE_DELAY - leave_time) / core_period;
      last_dropped_on = (partner[p].empty_sent[k - 1].t_start + DRIVE_DELAY - leave_time) / core_period;
      if (first_on < 997.0 || last_dropped_on >= 1024.0)
        bench_fail($sformatf("port %0d dropped a start block %0.1f and checked one %0.1f core cycles after leaving reset",
                             p, last_dropped_on, first_on));
      first_checked[p] = k;
    end
    say($sformatf("%s core reset, round %0d: flood %0.3f ns after the release, frames %0d, %0d, %0d and %0d checked first",
                  test ? "test-mode" : "functional", round, partner[0].empty_sent[0].t_start - core_release_time,
                  first_checked[0], first_checked[1], first_checked[2], first_checked[3]));
  endtask

  // Directed retry cases

  typedef struct {
    string name;
    int seq[3];
    int length[3];
    bit fcs_bad[3];
    bit seq_fail[3];
    bit abort_frame[3];
    int refuse[3];
    bit overlap[3];
    int lane[3];
    expect_kind_t kind[3];
    int answer[3];
    int stored[3];
    int frames;
    int fill;
    bit waiting;
    int expected;
  } retry_case_t;

  localparam int STORED_GOOD = 0;
  localparam int STORED_ERRORED = 1;
  localparam int STORED_NONE = 2;
  localparam int STORED_EITHER = 3;

  function automatic retry_case_t retry_case(string name, int frames, int fill, bit waiting, int expected);
    retry_case_t entry;
    entry.name = name;
    entry.frames = frames;
    entry.fill = fill;
    entry.waiting = waiting;
    entry.expected = expected;
    for (int n = 0; n < 3; n++) begin
      entry.seq[n] = 100;
      entry.length[n] = 64;
      entry.fcs_bad[n] = 0;
      entry.seq_fail[n] = 0;
      entry.abort_frame[n] = 0;
      entry.refuse[n] = -2;
      entry.overlap[n] = 0;
      entry.lane[n] = -1;
      entry.kind[n] = EXPECT_ACK;
      entry.answer[n] = 100;
      entry.stored[n] = STORED_GOOD;
    end
    return entry;
  endfunction

  function automatic void case_frame(ref retry_case_t entry, input int n, int seq, int length, expect_kind_t kind,
                                     int answer, int stored);
    entry.seq[n] = seq;
    entry.length[n] = length;
    entry.kind[n] = kind;
    entry.answer[n] = answer;
    entry.stored[n] = stored;
  endfunction

  // The retry table, one case per row, each after a setup frame 100
  function automatic void build_cases(ref retry_case_t cases[$]);
    retry_case_t entry;

    entry = retry_case("in order, good, legal length", 2, -1, 0, 102);
    case_frame(entry, 1, 101, 64, EXPECT_ACK, 101, STORED_GOOD);
    cases.push_back(entry);

    entry = retry_case("in order, good, length 60", 2, -1, 0, 102);
    case_frame(entry, 1, 101, 60, EXPECT_ACK, 101, STORED_ERRORED);
    cases.push_back(entry);

    entry = retry_case("in order, good, length 9217", 2, -1, 0, 102);
    case_frame(entry, 1, 101, 9217, EXPECT_ACK, 101, STORED_ERRORED);
    cases.push_back(entry);

    entry = retry_case("in order, FCS error", 2, -1, 1, 101);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    cases.push_back(entry);

    entry = retry_case("in order, abort", 2, -1, 1, 101);
    case_frame(entry, 1, 101, 100, EXPECT_NACK, 101, STORED_EITHER);
    entry.abort_frame[1] = 1;
    cases.push_back(entry);

    entry = retry_case("duplicate, good FCS", 2, -1, 0, 101);
    case_frame(entry, 1, 100, 64, EXPECT_ACK, 100, STORED_NONE);
    cases.push_back(entry);

    entry = retry_case("duplicate, FCS error", 2, -1, 0, 101);
    case_frame(entry, 1, 100, 64, EXPECT_NONE, 0, STORED_NONE);
    entry.fcs_bad[1] = 1;
    cases.push_back(entry);

    entry = retry_case("gap", 2, -1, 1, 101);
    case_frame(entry, 1, 105, 64, EXPECT_NACK, 101, STORED_NONE);
    cases.push_back(entry);

    for (int lane = 0; lane < 2; lane++) begin
      entry = retry_case($sformatf("failed sequence check at d = 0, start in block %0d", lane), 2, -1, 1, 101);
      case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_NONE);
      entry.seq_fail[1] = 1;
      entry.lane[1] = lane;
      cases.push_back(entry);
    end

    entry = retry_case("waiting, N, good", 3, -1, 0, 102);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    case_frame(entry, 2, 101, 64, EXPECT_ACK, 101, STORED_GOOD);
    cases.push_back(entry);

    entry = retry_case("waiting, other in order, good", 3, -1, 1, 101);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    case_frame(entry, 2, 102, 64, EXPECT_NONE, 0, STORED_NONE);
    entry.overlap[2] = 1;
    cases.push_back(entry);

    entry = retry_case("waiting, N, good, length 60", 3, -1, 0, 102);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    case_frame(entry, 2, 101, 60, EXPECT_ACK, 101, STORED_ERRORED);
    cases.push_back(entry);

    entry = retry_case("waiting, other in order, good, length 60", 3, -1, 1, 101);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    case_frame(entry, 2, 102, 60, EXPECT_NONE, 0, STORED_NONE);
    entry.overlap[2] = 1;
    cases.push_back(entry);

    entry = retry_case("waiting, N, FCS error", 3, -1, 1, 101);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    case_frame(entry, 2, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[2] = 1;
    cases.push_back(entry);

    entry = retry_case("waiting, N, abort", 3, -1, 1, 101);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    case_frame(entry, 2, 101, 90, EXPECT_NACK, 101, STORED_EITHER);
    entry.abort_frame[2] = 1;
    cases.push_back(entry);

    entry = retry_case("waiting, other in order, refused after a stored cell", 3, -1, 1, 101);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    case_frame(entry, 2, 102, 200, EXPECT_NONE, 0, STORED_NONE);
    entry.overlap[2] = 1;
    cases.push_back(entry);

    entry = retry_case("waiting, duplicate, good FCS", 3, -1, 1, 101);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    case_frame(entry, 2, 99, 64, EXPECT_ACK, 100, STORED_NONE);
    cases.push_back(entry);

    entry = retry_case("waiting, duplicate, FCS error", 3, -1, 1, 101);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    case_frame(entry, 2, 100, 64, EXPECT_NONE, 0, STORED_NONE);
    entry.fcs_bad[2] = 1;
    cases.push_back(entry);

    entry = retry_case("waiting, gap", 3, -1, 1, 101);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    case_frame(entry, 2, 103, 64, EXPECT_NONE, 0, STORED_NONE);
    cases.push_back(entry);

    for (int lane = 0; lane < 2; lane++) begin
      entry = retry_case($sformatf("waiting, failed sequence check, start in block %0d", lane), 3, -1, 1, 101);
      case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
      entry.fcs_bad[1] = 1;
      case_frame(entry, 2, 101, 64, EXPECT_NONE, 0, STORED_NONE);
      entry.seq_fail[2] = 1;
      entry.lane[2] = lane;
      cases.push_back(entry);
    end

    // gap and duplicate at the edges of the half range
    entry = retry_case("gap at d = 32767", 2, -1, 1, 101);
    case_frame(entry, 1, 101 + 32767, 64, EXPECT_NACK, 101, STORED_NONE);
    cases.push_back(entry);

    entry = retry_case("duplicate at d = 32768", 2, -1, 0, 101);
    case_frame(entry, 1, 101 + 32768, 64, EXPECT_ACK, 100, STORED_NONE);
    cases.push_back(entry);

    // refusals need group 0 filled by port 1
    entry = retry_case("in order, middle cell refused", 2, 232, 1, 101);
    case_frame(entry, 1, 101, 200, EXPECT_NACK, 101, STORED_ERRORED);
    entry.refuse[1] = 1;
    cases.push_back(entry);

    entry = retry_case("in order, first cell refused", 2, 234, 1, 101);
    case_frame(entry, 1, 101, 200, EXPECT_NACK, 101, STORED_NONE);
    entry.refuse[1] = 1;
    cases.push_back(entry);

    entry = retry_case("waiting, N, first cell refused", 3, 234, 1, 101);
    case_frame(entry, 1, 101, 64, EXPECT_NACK, 101, STORED_ERRORED);
    entry.fcs_bad[1] = 1;
    case_frame(entry, 2, 101, 64, EXPECT_NACK, 101, STORED_NONE);
    entry.refuse[2] = 1;
    cases.push_back(entry);

    entry = retry_case("refused last cell with a frame behind it", 3, 231, 1, 101);
    case_frame(entry, 1, 101, 200, EXPECT_NACK, 101, STORED_ERRORED);
    entry.refuse[1] = 1;
    case_frame(entry, 2, 102, 64, EXPECT_NONE, 0, STORED_NONE);
    entry.overlap[2] = 1;
    cases.push_back(entry);
  endfunction

  // Bring group 0 to a cell count with port 1 while fab1 is stopped
  task automatic top_up(int target);
    bit [15:0] value;
    int need;
    reg_read(REG_GROUP_CELLS, value);
    need = target - int'(value[8:0]);
    if (need < 0) bench_fail($sformatf("group 0 holds %0d cells, more than %0d", value[8:0], target));
    while (need >= 144) begin
      void'(add_frame(1, 64 * 144 + 4, 7));
      need -= 144;
    end
    if (need > 0) void'(add_frame(1, 64 * need + 4, 7));
    wait_settled(1, 8000.0, "top up");
    repeat (20) @(posedge core_clk);
    reg_expect(REG_GROUP_CELLS, 16'(target), 16'h01FF, "GROUP_CELLS0 after top up");
  endtask

  task automatic wait_port0_quiet();
    wait_settled(0, 8000.0, "case frame");
    while (board[0].in_frame || fab_valid[0]) @(posedge core_clk);
    repeat (40) @(posedge core_clk);
  endtask

  task automatic run_case(retry_case_t entry);
    int base;
    rxb_frame frames[3];
    rxb_send sends[3];
    say($sformatf("case: %s", entry.name));
    base = model[0].expected;

    for (int n = 0; n < entry.frames; n++) begin
      rxb_send send;
      int seq;
      seq = (entry.seq[n] - 100 + base) & 16'hFFFF;

      // a resend of an earlier number carries the same bytes
      frames[n] = null;
      for (int m = 0; m < n; m++)
        if (entry.seq[m] == entry.seq[n] && entry.length[m] == entry.length[n]) frames[n] = frames[m];
      if (frames[n] == null) frames[n] = new_data_frame(0, entry.length[n], -1, 0);
      frames[n].seq = seq;
      send = new();
      send.frame = frames[n];
      send.seq = seq;
      send.fcs_bad = entry.fcs_bad[n];
      send.seq_bad = entry.seq_fail[n];
      send.start_lane = entry.lane[n];
      send.abort_kind = entry.abort_frame[n] ? ABORT_IDLE : ABORT_NONE;
      if (entry.abort_frame[n]) frames[n].abort_block = 5;
      send.expect_refuse = (entry.refuse[n] >= 0);
      send.expect_kind = entry.kind[n];
      send.expect_seq = (entry.answer[n] - 100 + base) & 16'hFFFF;
      sends[n] = send;
      if (entry.stored[n] == STORED_GOOD || (entry.stored[n] == STORED_ERRORED && frames[n].illegal))
        board[0].expect_frame(frames[n]);
      else if (entry.stored[n] != STORED_NONE)
        board[0].errored_allowed.push_back(frames[n]);

      // fill the group just before the frame that must be refused
      if (entry.refuse[n] >= 0 && entry.fill >= 0) begin
        wait_port0_quiet();
        top_up(entry.fill);
      end
      if (n + 1 < entry.frames && entry.overlap[n + 1]) begin
        partner[0].scripted.push_back(send);
        continue;
      end
      partner[0].scripted.push_back(send);
      wait_port0_quiet();
    end

    // state after the case, then back to a synced state
    if (model[0].waiting != entry.waiting || model[0].expected != ((entry.expected - 100 + base) & 16'hFFFF))
      bench_fail($sformatf("case %s: model state %0d/%0d", entry.name, model[0].waiting, model[0].expected));
    check_retry_registers(0);
    if (entry.fill >= 0) begin
      pri_en_value[1] = 8'hFF;
      wait_settled(1, 8000.0, "release fill");
      while (board[1].pending_total() != 0) @(posedge core_clk);
      pri_en_value[1] = 8'h7F;
    end
    if (model[0].waiting) begin
      rxb_send send;
      rxb_frame frame;
      frame = new_data_frame(0, 64, -1, 0);
      frame.seq = model[0].nacked;
      send = new();
      send.frame = frame;
      send.seq = frame.seq;
      send.expect_kind = EXPECT_ACK;
      send.expect_seq = frame.seq;
      board[0].expect_frame(frame);
      partner[0].scripted.push_back(send);
      wait_port0_quiet();
    end
  endtask

  task automatic run_cases();
    retry_case_t cases[$];
    rxb_send send;
    rxb_frame frame;
    nack_forbidden = 0;
    build_cases(cases);

    // port 2 wraps its numbering in the background
    partner[2].next_seq = 65530;
    add_frames(2, 16, 64, 200, 0);

    // a failed check while unsynced gets no answer and leaves the port unsynced
    for (int lane = 0; lane < 2; lane++) begin
      frame = new_data_frame(0, 64, -1, 0);
      send = new();
      send.frame = frame;
      send.seq = 16'd300;
      send.seq_bad = 1;
      send.start_lane = lane;
      send.expect_kind = EXPECT_NONE;
      partner[0].scripted.push_back(send);
      wait_port0_quiet();
      reg_expect(REG_RETRY_STATE, 16'h0000, 16'h0003, "RETRY_STATE0 after a failed check while unsynced");
    end

    // first frame syncs port 0
    pri_en_value[1] = 8'h7F;
    frame = new_data_frame(0, 64, -1, 0);
    frame.seq = 16'd7;
    send = new();
    send.frame = frame;
    send.seq = frame.seq;
    send.expect_kind = EXPECT_ACK;
    send.expect_seq = frame.seq;
    board[0].expect_frame(frame);
    partner[0].scripted.push_back(send);
    wait_port0_quiet();

    foreach (cases[n]) run_case(cases[n]);
    refuse_overlong();
    model_cases();
    pri_en_value[1] = 8'hFF;
    drain("cases", 30000.0);

    say("frames of 0 to 7 bytes on every port");
    begin
      int errored_before[PORTS];
      for (int p = 0; p < PORTS; p++) errored_before[p] = board[p].errored[default_prio[p]];
      fork
        short_frames(0);
        short_frames(1);
        short_frames(2);
        short_frames(3);
      join
      drain("short frames", 10000.0);
      for (int p = 0; p < PORTS; p++)
        if (board[p].errored[default_prio[p]] - errored_before[p] != 16)
          bench_fail($sformatf("fab%0d: %0d errored frames for 16 short frames", p,
                               board[p].errored[default_prio[p]] - errored_before[p]));
    end
    check_errored();
    check_counters(0, 0, 1);
    check_counters(0, 7, 1);
    check_counters(1, 7, 1);
    check_counters(1, 0, 1);
    check_counters(2, 0, 1);
    check_counters(3, 0, 1);
    for (int p = 0; p < PORTS; p++) check_retry_registers(p);

    // last, as it needs a core reset
    for (int round = 0; round < 3; round++) core_reset_stale_frame(round);
  endtask

  // Send one scripted frame with its expected answer and wait for it
  task automatic send_one(int p, int length, int seq, expect_kind_t kind, int lane);
    rxb_frame frame;
    rxb_send send;
    frame = new_data_frame(p, length, -1, default_prio[p]);
    frame.seq = seq;
    send = new();
    send.frame = frame;
    send.seq = seq;
    send.start_lane = lane;
    send.expect_kind = kind;
    send.expect_seq = seq;
    board[p].expect_frame(frame);
    partner[p].scripted.push_back(send);
    wait_settled(p, 4000.0, $sformatf("frame of %0d bytes", length));
  endtask

  // A frame of four bytes or fewer is a CRC error, one of 5 to 7 bytes a runt
  // with a good FCS. Each stores one errored beat.
  task automatic short_frames(int p);
    int seq;
    seq = model[p].synced ? model[p].expected : 500;
    if (!model[p].synced) begin
      send_one(p, 64, seq, EXPECT_ACK, -1);
      seq = (seq + 1) & 16'hFFFF;
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int length = 0; length < 8; length++) begin
        send_one(p, length, seq, (length <= 4) ? EXPECT_NACK : EXPECT_ACK, lane);
        if (length > 4) seq = (seq + 1) & 16'hFFFF;
      end
    end
    send_one(p, 64, seq, EXPECT_ACK, -1);
    partner[p].next_seq = model[p].expected;
    say($sformatf("port %0d: short frames answered", p));
  endtask

  // Refuse the 144th and last stored cell of an over-length frame. The frame's
  // end then comes after that cell with no data, and must not draw a second
  // closing end. Each round adds one cell on the port, so that over four
  // rounds the refused cell takes every position modulo four.
  task automatic refuse_overlong();
    for (int round = 0; round < 4; round++) begin
      rxb_frame frame;
      rxb_send send;
      say($sformatf("refuse the last stored cell of a 9,400-byte frame, round %0d", round));
      wait_port0_quiet();
      pri_en_value[0] = 8'h00;
      top_up(91);

      // 143 cells reach 234, the 144th becomes the closing end
      frame = new_data_frame(0, 9400, -1, 0);
      frame.seq = model[0].expected;
      send = new();
      send.frame = frame;
      send.seq = frame.seq;
      send.expect_refuse = 1;
      send.expect_kind = EXPECT_NACK;
      send.expect_seq = frame.seq;
      board[0].errored_allowed.push_back(frame);
      partner[0].scripted.push_back(send);
      wait_settled(0, 8000.0, "over-length frame");
      repeat (60) @(posedge core_clk);
      reg_expect(REG_GROUP_CELLS, 16'd235, 16'h01FF, "GROUP_CELLS0 after the refused last cell");
      reg_expect(REG_QUEUE_CELLS, 16'd144, 16'h01FF, "QUEUE_CELLS p0 i0 after the refused last cell");

      // read both ports out, then end the wait with frame N
      pri_en_value[0] = 8'hFF;
      pri_en_value[1] = 8'hFF;
      while (board[1].pending_total() != 0 || board[1].in_frame) @(posedge core_clk);
      pri_en_value[1] = 8'h7F;
      send_one(0, 64, model[0].nacked, EXPECT_ACK, -1);
      wait_port0_quiet();
    end
  endtask

  // Model counterexamples

  function automatic rxb_send scripted_send(rxb_frame frame, int seq, expect_kind_t kind, int answer);
    rxb_send send;
    frame.seq = seq & 16'hFFFF;
    send = new();
    send.frame = frame;
    send.seq = seq & 16'hFFFF;
    send.abort_kind = ABORT_NONE;
    send.expect_kind = kind;
    send.expect_seq = answer & 16'hFFFF;
    return send;
  endfunction

  // Look at the tx pins between edges, to act on a NACK within the cycle
  task automatic wait_nack(int p, int seq);
    do @(negedge core_clk);
    while (tx_ack_valid[p] !== 1'b1 || tx_ack_nack[p] !== 1'b1 || tx_ack_seq[p] !== 16'(seq));
  endtask

  // A copy of frame E with a failed check draws NACK E + 1, and frame E + 1
  // follows the copy with no idle block between. When E + 1 passes the
  // partition's check before that NACK sets the check back, the replay of
  // E + 1 passes as in order too, at a number the engine has already taken,
  // and must get no message. When the rewind comes first, the replay is a
  // duplicate and draws ACK E + 1. Both are allowed, and the caller requires
  // the first at least once.
  task automatic rewind_after_in_order(int lane, output bit crossed);
    int base;
    int errored_before;
    rxb_frame older;
    rxb_frame frame;
    rxb_send copy;
    rxb_send first;
    rxb_send replay;

    wait_port0_quiet();
    base = model[0].expected;
    errored_before = board[0].errored[0];
    say($sformatf("case model_rewind_after_in_order, copy starts in block %0d", lane));

    // send frame E, then its copy and frame E + 1 back to back
    older = new_data_frame(0, 64, -1, 0);
    board[0].expect_frame(older);
    partner[0].scripted.push_back(scripted_send(older, base, EXPECT_ACK, base));
    wait_port0_quiet();
    frame = new_data_frame(0, 64, -1, 0);
    board[0].expect_frame(frame);
    copy = scripted_send(older, base, EXPECT_NACK, base + 1);
    copy.seq_bad = 1;
    copy.start_lane = lane;
    first = scripted_send(frame, base + 1, EXPECT_ACK, base + 1);
    partner[0].deficit = -64;
    partner[0].scripted.push_back(copy);
    partner[0].scripted.push_back(first);

    // replay frame E + 1 as soon as the NACK is out
    wait_nack(0, base + 1);
    replay = scripted_send(frame, base + 1, EXPECT_ANY, 0);
    replay.rewind_race = 1;
    partner[0].scripted.push_back(replay);
    wait_port0_quiet();
    partner[0].deficit = 0;

    // check frame E + 1 once and nothing stored for the replay
    crossed = !replay.answered;
    say($sformatf("copy ended, frame %0d started %0.2f ns later, NACK %0d out %0d core cycles after its first data block",
                  first.seq, first.t_start - copy.t_end, copy.expect_seq, cycles_between(first.t_first, copy.t_answer)));
    say($sformatf("replay of %0d: %s", replay.seq, crossed ? "passed as in order, refused without a message"
                                                           : "dropped as a duplicate with ACK"));
    if (board[0].pending_total() != 0) bench_fail($sformatf("fab0: frame %0d not delivered", first.seq));
    if (board[0].errored[0] != errored_before)
      bench_fail($sformatf("fab0: %0d errored frames in the rewind case", board[0].errored[0] - errored_before));
    if (model[0].waiting || model[0].expected != ((base + 2) & 16'hFFFF))
      bench_fail($sformatf("rewind case: model state %0d/%0d", model[0].waiting, model[0].expected));
    check_retry_registers(0);
  endtask

  // Frame E with an FCS error, then E + 1 to E + followers with no idle
  // between, and all of them again as soon as NACK E is out. The first copies
  // after E get no message and store nothing, whether they passed the
  // partition's check before the rewind or after it. The replay of E is taken
  // in order only if the rewind reached the check before it, and with no
  // followers it comes as early as the pins allow.
  task automatic rewind_latency(int followers);
    int base;
    int nacks_before;
    int errored_before;
    int count;
    string spacing;
    rxb_frame frames[4];
    rxb_send sends[4];

    wait_port0_quiet();
    base = model[0].expected;
    nacks_before = model[0].nacks;
    errored_before = board[0].errored[0];
    count = followers + 1;
    say($sformatf("case model_rewind_latency, %0d frames behind E", followers));

    // send the frames back to back, the first with a bad FCS
    partner[0].deficit = -64;
    for (int n = 0; n < count; n++) begin
      frames[n] = new_data_frame(0, 64, -1, 0);
      sends[n] = scripted_send(frames[n], base + n, (n == 0) ? EXPECT_NACK : EXPECT_NONE, base);
      if (n == 0) sends[n].fcs_bad = 1;
      partner[0].scripted.push_back(sends[n]);
    end
    board[0].errored_allowed.push_back(frames[0]);

    // replay from E as soon as NACK E is out
    wait_nack(0, base);
    for (int n = 0; n < count; n++) begin
      board[0].expect_frame(frames[n]);
      partner[0].scripted.push_back(scripted_send(frames[n], base + n, EXPECT_ACK, base + n));
    end
    wait_port0_quiet();
    partner[0].deficit = 0;

    // check one NACK, one errored frame and the next expected number
    spacing = "";
    for (int n = 1; n < count; n++)
      spacing = {spacing, $sformatf(", %0d after the first data block of %0d", cycles_between(sends[n].t_first,
                                    sends[0].t_answer), sends[n].seq)};
    say($sformatf("NACK %0d out %0d core cycles after its last block%s", sends[0].seq,
                  cycles_between(sends[0].t_end, sends[0].t_answer), spacing));
    if (model[0].nacks - nacks_before != 1)
      bench_fail($sformatf("tx0: %0d NACKs in the rewind latency case, expected 1", model[0].nacks - nacks_before));
    if (board[0].errored[0] - errored_before != 1)
      bench_fail($sformatf("fab0: %0d errored frames in the rewind latency case, expected 1",
                           board[0].errored[0] - errored_before));
    if (board[0].pending_total() != 0) bench_fail("fab0: replayed frames not delivered");
    if (model[0].waiting || model[0].expected != ((base + count) & 16'hFFFF))
      bench_fail($sformatf("rewind latency case: model state %0d/%0d", model[0].waiting, model[0].expected));
    check_retry_registers(0);
  endtask

  // Push a send so that its start block goes out on the rx edge at the time given
  task automatic launch_at(int p, rxb_send send, realtime when);
    while ($realtime + rx_period < when - 0.1) @(posedge rx_clk[p]);
    #0.05;
    partner[p].scripted.push_back(send);
  endtask

  // Start a two-cell frame on ports 0 and 1, port 1 some rx cycles after
  // port 0, with group 0 one cell below its limit and both readers held.
  // rx_clk1 runs in phase with rx_clk0 in this run. Frames that start on
  // the same edge reach the two identical partitions alike, so their first
  // cells ask admission in the same core cycle and port 0 must win. One rx
  // cycle apart is more than a core cycle, so the earlier port wins.
  task automatic admission_round(int offset);
    rxb_frame frames[2];
    rxb_send sends[2];
    bit [15:0] cells[2];
    int errored_before[2];
    int winner;
    int due;
    int waited;
    realtime when;

    for (int p = 0; p < 2; p++) begin
      frames[p] = new_data_frame(p, 129, -1, 0);
      sends[p] = scripted_send(frames[p], model[p].expected, EXPECT_NACK, model[p].expected);
      sends[p].expect_refuse = 1;
      sends[p].start_lane = 0;
      board[p].errored_allowed.push_back(frames[p]);
      errored_before[p] = board[p].errored[0];
    end

    // start both frames
    @(posedge rx_clk[0]);
    when = $realtime + 5 * rx_period;
    fork
      launch_at(0, sends[0], when);
      launch_at(1, sends[1], when + offset * rx_period);
    join
    wait_settled(0, 4000.0, "admission round");
    wait_settled(1, 4000.0, "admission round");
    repeat (20) @(posedge core_clk);

    // check that one port holds a cell and its closing end, the other nothing
    reg_read(REG_QUEUE_CELLS, cells[0]);
    reg_read(REG_QUEUE_CELLS + 16'd8, cells[1]);
    reg_expect(REG_GROUP_CELLS, 16'd235, 16'h01FF, $sformatf("GROUP_CELLS0 with port 1 at %0d rx cycles", offset));
    winner = (cells[1][8:0] == 9'd2) ? 1 : 0;
    if (cells[winner][8:0] != 9'd2 || cells[1 - winner][8:0] != 9'd0)
      bench_fail($sformatf("QUEUE_CELLS p0/p1 at priority 0 read %0d/%0d, expected 2 and 0", cells[0][8:0],
                           cells[1][8:0]));
    due = (offset < 0) ? 1 : 0;
    if (winner != due)
      bench_fail($sformatf("admission: port 1 started %0d rx cycles after port 0 and port %0d got the cell, expected port %0d",
                           offset, winner, due));
    say($sformatf("port 1 at %0d rx cycles: port %0d admitted, GROUP_CELLS0 = 235", offset, winner));

    // read out one cell and the errored end, then hold the readers again
    for (int q = 0; q < 2; q++) begin
      pri_en_value[q] = 8'h01;
      ready_percent[q] = 100;
    end
    waited = 0;
    while (board[winner].errored[0] == errored_before[winner]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) bench_fail($sformatf("fab%0d: closed frame not delivered", winner));
    end
    if (board[winner].beats != 5 || board[winner].received.size() != 64)
      bench_fail($sformatf("fab%0d: closed frame came in %0d beats with %0d bytes, expected 5 and 64", winner,
                           board[winner].beats, board[winner].received.size()));
    repeat (40) @(posedge core_clk);
    for (int q = 0; q < 2; q++) begin
      pri_en_value[q] = 8'h00;
      ready_percent[q] = 0;
    end
    if (board[1 - winner].errored[0] != errored_before[1 - winner])
      bench_fail($sformatf("fab%0d: errored frame for a frame refused at its first cell", 1 - winner));
    reg_expect(REG_GROUP_CELLS, 16'd233, 16'h01FF, "GROUP_CELLS0 after an admission round");
  endtask

  task automatic wait_delivered(int q, realtime limit);
    realtime start;
    start = $realtime;
    while (board[q].pending_total() != 0 || board[q].in_frame) begin
      @(posedge core_clk);
      if ($realtime - start > limit) bench_fail($sformatf("fab%0d: %0d frames not delivered", q, board[q].pending_total()));
    end
  endtask

  task automatic same_cycle_admission();
    int offsets[9] = '{-3, -2, -1, 0, 1, 2, 3, 0, 0};
    bit [15:0] value;

    // fill group 0 to 233 cells at priority 7 with both readers held
    wait_port0_quiet();
    wait_settled(1, 8000.0, "before the admission case");
    say("case model_same_cycle_admission");
    for (int q = 0; q < 2; q++) begin
      pri_en_value[q] = 8'h00;
      ready_percent[q] = 0;
    end
    reg_read(REG_GROUP_CELLS, value);
    partner[0].next_seq = model[0].expected;
    for (int n = int'(value[8:0]); n < 233; n++) void'(add_frame(n % 2, 64, 7));
    wait_settled(0, 8000.0, "admission fill");
    wait_settled(1, 8000.0, "admission fill");
    repeat (20) @(posedge core_clk);
    reg_expect(REG_GROUP_CELLS, 16'd233, 16'h01FF, "GROUP_CELLS0 before the admission case");

    foreach (offsets[r]) admission_round(offsets[r]);

    // read everything out and end both waits with frame N
    for (int q = 0; q < 2; q++) begin
      pri_en_value[q] = 8'hFF;
      ready_percent[q] = 100;
    end
    wait_delivered(0, 8000.0);
    wait_delivered(1, 8000.0);
    fork
      send_one(0, 64, model[0].nacked, EXPECT_ACK, -1);
      send_one(1, 64, model[1].nacked, EXPECT_ACK, -1);
    join
    for (int p = 0; p < 2; p++) partner[p].next_seq = model[p].expected;
  endtask

  // Frame E is ACKed, and a copy of E that crossed the ACK reaches port 0
  // just after a core reset. The copy falls in the hold-off and must be
  // dropped with no message, and E + 1 after the hold-off syncs the port.
  // Round 0 sends the copy with an FCS error and round 1 good. In round 2
  // the partner also sends E + 1 to E + 4 inside the hold-off, gets no
  // answer and replays them from E + 1 after it, which must load E + 1.
  task automatic core_reset_stale_frame(int round);
    int base;
    int count;
    realtime start;
    rxb_frame older;
    rxb_send copy;
    string variant;

    drain("before the stale frame case", 10000.0);
    variant = (round == 0) ? "copy of E with an FCS error" : (round == 1) ? "good copy of E" :
              "copy of E with an FCS error, E + 1 to E + 4 inside the hold-off";
    say($sformatf("case model_core_reset_stale_frame, %s", variant));
    base = model[0].expected;
    older = new_data_frame(0, 64, -1, 0);
    board[0].expect_frame(older);
    partner[0].scripted.push_back(scripted_send(older, base, EXPECT_ACK, base));
    wait_port0_quiet();

    // the copy waits on the link through the reset
    core_reset_pulse(100.0, 0);
    copy = scripted_send(older, base, EXPECT_NONE, 0);
    copy.fcs_bad = (round != 1);
    count = (round == 2) ? 4 : 0;
    partner[0].next_seq = (base + 1) & 16'hFFFF;

    // send it in the first cycles after the flush, with any frames behind it
    repeat (16) @(posedge rx_clk[0]);
    repeat (16) @(posedge core_clk);
    partner[0].scripted.push_back(copy);
    add_frames(0, count, 64, 64, 0);
    partner[0].resume($realtime);
    start = $realtime;
    while (!copy.ended || partner[0].fresh.size() != 0 || partner[0].current != null) begin
      @(posedge core_clk);
      if ($realtime - start > 1000.0) bench_fail("the frames of the hold-off were not sent");
    end
    partner[0].hold = 1;
    say($sformatf("copy of %0d sent %0d core cycles after the core reset, %0d frames behind it end %0d cycles after it",
                  base, cycles_between(model[0].holdoff_begin, copy.t_start), count,
                  cycles_between(model[0].holdoff_begin, $realtime)));
    if (!model[0].in_holdoff(copy) || $realtime >= model[0].holdoff_end)
      bench_fail("the frames meant for the hold-off ended after it, so the case did not run");
    repeat (ACK_LIMIT + 8) @(posedge core_clk);
    reg_expect(REG_RETRY_STATE, 16'h0000, 16'h0003, "RETRY_STATE0 after the frames of the hold-off");

    // the partner's next frames after the hold-off, or its replay
    wait_holdoff(4'hF);
    for (int p = 0; p < PORTS; p++) partner[p].resume($realtime);
    if (round < 2) begin
      for (int n = 0; n < 2; n++) begin
        rxb_frame frame;
        frame = new_data_frame(0, 64, -1, 0);
        board[0].expect_frame(frame);
        partner[0].scripted.push_back(scripted_send(frame, base + 1 + n, EXPECT_ACK, base + 1 + n));
      end
      count = 2;
    end
    wait_port0_quiet();
    partner[0].next_seq = model[0].expected;

    // E + 1 onwards delivered once, nothing errored, port synced after the last
    if (board[0].pending_total() != 0) bench_fail("fab0: frames after the hold-off not delivered");
    if (board[0].errored[0] != 0)
      bench_fail($sformatf("fab0: %0d errored frames after the core reset", board[0].errored[0]));
    if (!model[0].synced || model[0].waiting || model[0].expected != ((base + 1 + count) & 16'hFFFF))
      bench_fail($sformatf("stale frame case: model state %0d%0d/%0d", model[0].waiting, model[0].synced,
                           model[0].expected));
    check_retry_registers(0);
    check_counters(0, 0, 1);
  endtask

  task automatic model_cases();
    bit crossed[2];
    for (int lane = 0; lane < 2; lane++) rewind_after_in_order(lane, crossed[lane]);
    if (!crossed[0] && !crossed[1])
      bench_fail("model_rewind_after_in_order: the rewind never crossed frame E, so the case did not run");
    rewind_latency(3);
    rewind_latency(0);
    same_cycle_admission();
  endtask

  // Watchdog

  initial begin : watchdog
    realtime limit;
    limit = 150000.0;
    wait (clocks_ready);
    #(limit);
    bench_fail($sformatf("watchdog after %0.0f ns", limit));
  end

  // Each run is its own process, which keeps every coroutine of moderate size
  bit run_go = 0;
  bit run_done = 0;

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "lengths") begin
      run_lengths();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "priority") begin
      run_priority();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "errors") begin
      run_errors();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "refusal") begin
      run_refusal();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "pause") begin
      run_pause();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "stop") begin
      run_stop();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "ring") begin
      run_ring();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "overflow") begin
      run_overflow();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "resync") begin
      run_resync();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "cases" || test_name == "corrupt") begin
      run_cases();
      run_done = 1;
    end
  end

  initial begin
    string names[] = '{"workload", "lengths", "priority", "errors", "refusal", "pause", "resets", "stop", "ring",
                       "overflow", "resync", "cases", "corrupt"};
    bit known;
    wait (run_go);
    known = 0;
    foreach (names[n]) if (names[n] == test_name) known = 1;
    if (!known) bench_fail($sformatf("unknown test %s", test_name));
  end

  // Main sequence

  initial begin : main
    real period;
    int seed;
    int cycles;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (test_name == "overflow") core_period = 2.0;
    if ($value$plusargs("core_period_ns=%f", period)) core_period = period;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($test$plusargs("trace")) trace = 1;
    if ($test$plusargs("priority_tally")) priority_tally = 1;
    if ($value$plusargs("restart_holdoff_cycles=%d", cycles)) restart_holdoff_cycles = cycles;
    if ($value$plusargs("restart_holdoff_margin_cycles=%d", cycles)) restart_holdoff_margin_cycles = cycles;
    crc_setup();
    begin
      // check the CRC against its reference value
      rxb_frame probe;
      bit [31:0] crc;
      string text;
      text = "123456789";
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < text.len(); i++) crc = crc_step(crc, text[i]);
      if (~crc != 32'hCBF43926) bench_fail("CRC-32 reference value");
    end

    for (int p = 0; p < PORTS; p++) begin
      partner[p] = new(p);
      model[p] = new(p);
      board[p] = new(p);
      partner[p].model = model[p];
      partner[p].board = board[p];
      model[p].board = board[p];
      partner[p].hold = 1;
    end
    // run rx_clk1 in phase with rx_clk0, so that ports 0 and 1 can start frames on one edge
    if (test_name == "cases" || test_name == "corrupt") rx_phase[1] = rx_phase[0];

    // run rx_clk2 and rx_clk3 in phase with rx_clk0 and rx_clk1, so that each group mirrors the other
    if (test_name == "resets" || test_name == "stop") begin
      rx_phase[2] = rx_phase[0];
      rx_phase[3] = rx_phase[1];
    end
    say($sformatf("core_clk period %0.6f ns", core_period));
    clocks_ready = 1;

    // every reset asserted from the start, released apart
    #60;
    monitors_on = 1;
    ring_monitor_on = 1;
    #0.37;
    rx_rst_n[0] = 1;
    #1.1;
    rx_rst_n[1] = 1;
    #0.6;
    rx_rst_n[2] = 1;
    #0.9;
    rx_rst_n[3] = 1;
    #1.3;
    ring_rst_n = 1;
    #0.7;
    core_rst_n = 1;
    repeat (3) @(posedge core_clk);
    core_in_reset = 0;
    for (int p = 0; p < PORTS; p++) model[p].start_holdoff($realtime);
    repeat (3) @(posedge ring_clk);
    ring_in_reset = 0;
    wait_holdoff(4'hF);
    for (int p = 0; p < PORTS; p++) partner[p].resume($realtime);
    say($sformatf("out of reset, partners resume %0d core cycles after the core reset",
                  cycles_between(model[0].holdoff_begin, $realtime)));

    run_go = 1;
    wait (run_done);

    check_errored();
    $display("FIGURE ack_latency_max_cycles %0d", ack_latency_max);
    if (xoff_latency_max >= 0) $display("FIGURE xoff_latency_max_cycles %0d", xoff_latency_max);
    $display("FIGURE cycles %0d", core_cycles);
    say($sformatf("%0d retry messages, %0d NACKs", message_total, nack_total));
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
