// Ring node and register file testbench

`timescale 1ns / 1ps

module tb_ring;

  logic         ring_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;

  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         req;
  logic         write;
  logic [15:0]  addr;
  logic [15:0]  wdata;
  logic         ack;
  logic [15:0]  rdata;

  logic [3:0]   port_enable;
  logic [8:0]   xoff_threshold;
  logic [8:0]   xon_threshold;
  logic [11:0]  default_prio;
  logic [7:0]   port_state = '0;
  logic [287:0] queue_cells = '0;
  logic [17:0]  group_cells = '0;
  logic [3:0]   retry_synced = '0;
  logic [3:0]   retry_waiting = '0;
  logic [63:0]  retry_expected = '0;
  logic         parity_error = 1'b0;
  logic [3:0]   cnt_req;
  logic [19:0]  cnt_sel;
  logic [3:0]   cnt_valid;
  logic [191:0] cnt_data;

  always #2 ring_clk = ~ring_clk;
  always #0.444 core_clk = ~core_clk;

  rxb_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (req),
    .write          (write),
    .addr           (addr),
    .wdata          (wdata),
    .ack            (ack),
    .rdata          (rdata),
    .core_rst_n     (core_rst_n)
  );

  rxb_regs u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .req            (req),
    .write          (write),
    .addr           (addr),
    .wdata          (wdata),
    .ack            (ack),
    .rdata          (rdata),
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
    .parity_error   (parity_error),
    .cnt_req        (cnt_req),
    .cnt_sel        (cnt_sel),
    .cnt_valid      (cnt_valid),
    .cnt_data       (cnt_data)
  );

  // Partitions behind the top's registers
  // A request reaches the pins a cycle after rxb_regs, the partition answers
  // two cycles later, and the answer is registered once more at the top.
  logic [3:0]  pin_req;
  logic [19:0] pin_sel;
  logic [3:0]  answer_valid [2];
  logic [47:0] answer_data [2][4];
  logic [3:0]  partition_silent = '0;

  function automatic logic [47:0] counter_value(input int p, input logic [4:0] sel);
    return {16'(p * 4096 + 16'h0a00), 16'(sel), 16'(16'h1234 + sel + p)};
  endfunction

  always_ff @(posedge core_clk) begin
    pin_req <= cnt_req;
    pin_sel <= cnt_sel;
    for (int p = 0; p < 4; p++) begin
      answer_valid[0][p] <= pin_req[p] && !partition_silent[p];
      answer_data[0][p] <= counter_value(p, pin_sel[p*5 +: 5]);
      answer_valid[1][p] <= answer_valid[0][p];
      answer_data[1][p] <= answer_data[0][p];
      cnt_valid[p] <= answer_valid[1][p];
      cnt_data[p*48 +: 48] <= answer_valid[1][p] ? answer_data[1][p] : 48'd0;
    end
  end

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Send one packet and collect what leaves the node
  logic [15:0] seen [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      seen.push_back(ring_out_data);
    end
  end

  task automatic send(input logic [15:0] header, input logic [15:0] address, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic wait_packet(input int limit, output bit arrived);
    arrived = 1'b0;
    for (int n = 0; n < limit && !arrived; n++) begin
      @(negedge ring_clk);
      arrived = seen.size() >= 3;
    end
  endtask

  task automatic transact(input logic [15:0] header, input logic [15:0] address, input logic [15:0] data,
                          output logic [2:0][15:0] answer);
    bit arrived;
    seen.delete();
    send(header, address, data);
    wait_packet(200, arrived);
    check(arrived, $sformatf("packet %h %h returned", header, address));
    for (int k = 0; k < 3; k++) begin
      answer[k] = arrived ? seen[k] : 16'hxxxx;
    end
    seen.delete();
    repeat (6) @(negedge ring_clk);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [15:0] value);
    logic [2:0][15:0] answer;
    transact(16'h0000, address, 16'hdead, answer);
    check(answer[0] === 16'h4000 && answer[1] === address,
          $sformatf("read %h header %h address %h", address, answer[0], answer[1]));
    value = answer[2];
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [15:0] value);
    logic [2:0][15:0] answer;
    transact(16'h8000, address, value, answer);
    check(answer[0] === 16'hc000 && answer[1] === address && answer[2] === value,
          $sformatf("write %h echo %h %h %h", address, answer[0], answer[1], answer[2]));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_reg(address, value);
    check(value === expected, $sformatf("%s: read %h = %h, expected %h", what, address, value, expected));
  endtask

  // Forwarding latency
  int arrival_cycle;
  int ring_cycle = 0;
  int first_out_cycle = -1;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_out_valid && first_out_cycle < 0) begin
      first_out_cycle = ring_cycle;
    end
  end

  initial begin
    logic [2:0][15:0] answer;
    logic [15:0] value;
    bit arrived;

    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);

    $display("ring: forwarding");
    seen.delete();
    first_out_cycle = -1;
    @(negedge ring_clk);
    arrival_cycle = ring_cycle + 1;
    ring_in_valid = 1'b1;
    ring_in_data = 16'h0003;
    @(negedge ring_clk);
    ring_in_data = 16'h0001;
    @(negedge ring_clk);
    ring_in_data = 16'h0002;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    wait_packet(10, arrived);
    check(arrived && seen[0] === 16'h0002 && seen[1] === 16'h0001 && seen[2] === 16'h0002, "command forwarded with hop - 1");
    check(first_out_cycle - arrival_cycle == 2, $sformatf("forwarded two cycles after arrival (%0d)", first_out_cycle - arrival_cycle));
    seen.delete();
    send(16'h6000, 16'h0004, 16'h5555);
    wait_packet(10, arrived);
    check(arrived && seen[0] === 16'h6000 && seen[2] === 16'h5555, "response forwarded unchanged");
    seen.delete();

    $display("ring: register reads and writes");
    expect_read(16'h0000, 16'h5258, "ID");
    expect_read(16'h0001, 16'h000f, "PORT_ENABLE reset");
    expect_read(16'h0002, 16'h000f, "PORT_STATUS reset");
    expect_read(16'h0004, 16'h0030, "XOFF_THRESHOLD reset");
    expect_read(16'h0005, 16'h0020, "XON_THRESHOLD reset");
    expect_read(16'h0006, 16'h0000, "unlisted address");
    write_reg(16'h0004, 16'hffff);
    expect_read(16'h0004, 16'h01ff, "XOFF_THRESHOLD written");
    check(xoff_threshold == 9'h1ff, "threshold output");
    write_reg(16'h000a, 16'h0005);
    expect_read(16'h000a, 16'h0005, "PORT_CONFIG 2");
    check(default_prio == 12'h140, "default priority output");
    write_reg(16'h0000, 16'h1111);
    expect_read(16'h0000, 16'h5258, "ID ignores writes");
    write_reg(16'h0001, 16'h0005);
    check(port_enable == 4'h5, "port enable output");

    $display("ring: status registers");
    port_state = {2'd2, 2'd1, 2'd3, 2'd0};
    queue_cells[(2*8 + 5)*9 +: 9] = 9'd77;
    group_cells[9 +: 9] = 9'd201;
    retry_synced = 4'b0100;
    retry_waiting = 4'b0100;
    retry_expected[2*16 +: 16] = 16'hbeef;
    expect_read(16'h0002, 16'h0081, "PORT_STATUS up and down bits");
    expect_read(16'h0025, 16'd77, "QUEUE_CELLS port 2 priority 5");
    expect_read(16'h0041, 16'd201, "GROUP_CELLS 1");
    expect_read(16'h0034, 16'h0003, "RETRY_STATE 2");
    expect_read(16'h0035, 16'hbeef, "RETRY_EXPECTED 2");

    $display("ring: error status");
    @(negedge core_clk);
    parity_error = 1'b1;
    @(negedge core_clk);
    parity_error = 1'b0;
    expect_read(16'h0003, 16'h0001, "parity error latched");
    write_reg(16'h0003, 16'h0000);
    expect_read(16'h0003, 16'h0001, "writing 0 keeps it");
    write_reg(16'h0003, 16'h0001);
    expect_read(16'h0003, 16'h0000, "writing 1 clears it");

    $display("ring: counters");
    expect_read(16'h1000 + 16'h0000 + 16'h0030 + 16'h0004, 16'h1234 + 16'h0d, "port 0 counter word 0");
    expect_read(16'h1000 + 16'h0000 + 16'h0030 + 16'h0005, 16'h000d, "word 1 from the snapshot");
    expect_read(16'h1000 + 16'h0000 + 16'h0030 + 16'h0006, 16'h0a00, "word 2 from the snapshot");
    expect_read(16'h1000 + 16'h0100 + 16'h0070 + 16'h000c, 16'h1234 + 16'h1f + 1, "port 1 counter word 0");
    expect_read(16'h1000 + 16'h0100 + 16'h0070 + 16'h000e, 16'h1a00, "port 1 word 2");
    expect_read(16'h1000 + 16'h0300 + 16'h0000 + 16'h0000, 16'h0000, "down port reads zero");
    expect_read(16'h1000 + 16'h0300 + 16'h0000 + 16'h0001, 16'h0000, "down port word 1 zero");
    port_state = 8'h00;
    expect_read(16'h1000 + 16'h0000 + 16'h0030 + 16'h0003, 16'h0000, "word 3 unlisted");
    partition_silent = 4'b0010;
    expect_read(16'h1000 + 16'h0100, 16'h0000, "silent partition reads zero");
    partition_silent = 4'b0000;

    $display("ring: packet dropped while a command is held");
    seen.delete();
    fork
      send(16'h0000, 16'h0000, 16'h0000);
      begin
        repeat (4) @(negedge ring_clk);
        send(16'h0005, 16'h0001, 16'h0002);
      end
    join
    wait_packet(200, arrived);
    repeat (20) @(negedge ring_clk);
    check(arrived && seen.size() == 3 && seen[0] === 16'h4000 && seen[2] === 16'h5258, "only the served command returns");
    seen.delete();

    $display("ring: core domain in reset");
    core_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    transact(16'h0000, 16'h0000, 16'h0123, answer);
    check(answer[0] === 16'h6000 && answer[2] === 16'h0123, "command in core reset returns with the error bit");
    transact(16'h8000, 16'h0001, 16'h0000, answer);
    check(answer[0] === 16'he000, "write in core reset returns with the error bit");
    core_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    expect_read(16'h0001, 16'h000f, "core reset restored PORT_ENABLE");

    $display("ring: core domain enters reset while a command is held");
    seen.delete();
    send(16'h0000, 16'h1000, 16'h0000);
    partition_silent = 4'b0001;
    @(negedge ring_clk);
    core_rst_n = 1'b0;
    wait_packet(200, arrived);
    check(arrived && seen[0] === 16'h6000, "held command returns with the error bit");
    partition_silent = 4'b0000;
    core_rst_n = 1'b1;
    seen.delete();
    repeat (6) @(negedge ring_clk);
    expect_read(16'h0000, 16'h5258, "access after the core reset");

    $display("ring: ring reset drops the held command");
    seen.delete();
    send(16'h0000, 16'h1000, 16'h0000);
    partition_silent = 4'b0001;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (40) @(negedge ring_clk);
    check(seen.size() == 0, "nothing returned after the ring reset");
    partition_silent = 4'b0000;
    expect_read(16'h0000, 16'h5258, "access after the ring reset");

    $display("ring: %0d checks", checks);
    if (errors == 0) begin
      $display("PASS tb_ring");
    end else begin
      $display("FAIL tb_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
