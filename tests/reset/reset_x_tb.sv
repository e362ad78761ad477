// Four-state reset testbench

`timescale 1ns/1fs
module reset_x_tb;
  localparam int OUTPUTS = 29;
  localparam int CHECK_FROM_RING_CYCLES = 8;
  localparam int RESET_RING_CYCLES = 40;
  localparam int RUN_CORE_CYCLES = 4000;

  // Idle control block of the PCS (header 2'b10, type 0x1E)
  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b10};

  logic core_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;
  logic ring_rst_n = 1'b0;
  logic [131:0] pcs_data [4];
  logic [3:0] pcs_lock = 4'hf;
  logic [3:0] fab_ready = 4'b0101;
  logic [7:0] fab_pri_en [4];
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [47:0] scan_in = 48'b0;

  wire [3:0] tx_ack_valid;
  wire [3:0] tx_ack_nack;
  wire [15:0] tx_ack_seq [4];
  wire [7:0] tx_xoff [4];
  wire [7:0] tx_pause [4];
  wire [3:0] fab_valid;
  wire [127:0] fab_data [4];
  wire [3:0] fab_sop;
  wire [3:0] fab_eop;
  wire [3:0] fab_err;
  wire [4:0] fab_bytes [4];
  wire [2:0] fab_prio [4];
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [47:0] scan_out;

  // Clocks at their functional periods, each rx clock with its own phase
  always #(0.888889 / 2) core_clk = ~core_clk;
  always #2.0 ring_clk = ~ring_clk;

  for (genvar port = 0; port < 4; port++) begin : rx_clocks
    initial begin
      #(0.17 + 0.29 * port);
      forever #0.64 rx_clk[port] = ~rx_clk[port];
    end
  end

  jesi_rxb dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk[0]), .rx_clk1(rx_clk[1]), .rx_clk2(rx_clk[2]), .rx_clk3(rx_clk[3]),
    .rx_rst_n0(rx_rst_n[0]), .rx_rst_n1(rx_rst_n[1]), .rx_rst_n2(rx_rst_n[2]), .rx_rst_n3(rx_rst_n[3]),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .pcs0_data(pcs_data[0]), .pcs1_data(pcs_data[1]), .pcs2_data(pcs_data[2]), .pcs3_data(pcs_data[3]),
    .pcs0_lock(pcs_lock[0]), .pcs1_lock(pcs_lock[1]), .pcs2_lock(pcs_lock[2]), .pcs3_lock(pcs_lock[3]),
    .tx0_ack_valid(tx_ack_valid[0]), .tx1_ack_valid(tx_ack_valid[1]), .tx2_ack_valid(tx_ack_valid[2]), .tx3_ack_valid(tx_ack_valid[3]),
    .tx0_ack_nack(tx_ack_nack[0]), .tx1_ack_nack(tx_ack_nack[1]), .tx2_ack_nack(tx_ack_nack[2]), .tx3_ack_nack(tx_ack_nack[3]),
    .tx0_ack_seq(tx_ack_seq[0]), .tx1_ack_seq(tx_ack_seq[1]), .tx2_ack_seq(tx_ack_seq[2]), .tx3_ack_seq(tx_ack_seq[3]),
    .tx0_xoff(tx_xoff[0]), .tx1_xoff(tx_xoff[1]), .tx2_xoff(tx_xoff[2]), .tx3_xoff(tx_xoff[3]),
    .tx0_pause(tx_pause[0]), .tx1_pause(tx_pause[1]), .tx2_pause(tx_pause[2]), .tx3_pause(tx_pause[3]),
    .fab0_valid(fab_valid[0]), .fab1_valid(fab_valid[1]), .fab2_valid(fab_valid[2]), .fab3_valid(fab_valid[3]),
    .fab0_ready(fab_ready[0]), .fab1_ready(fab_ready[1]), .fab2_ready(fab_ready[2]), .fab3_ready(fab_ready[3]),
    .fab0_data(fab_data[0]), .fab1_data(fab_data[1]), .fab2_data(fab_data[2]), .fab3_data(fab_data[3]),
    .fab0_sop(fab_sop[0]), .fab1_sop(fab_sop[1]), .fab2_sop(fab_sop[2]), .fab3_sop(fab_sop[3]),
    .fab0_eop(fab_eop[0]), .fab1_eop(fab_eop[1]), .fab2_eop(fab_eop[2]), .fab3_eop(fab_eop[3]),
    .fab0_err(fab_err[0]), .fab1_err(fab_err[1]), .fab2_err(fab_err[2]), .fab3_err(fab_err[3]),
    .fab0_bytes(fab_bytes[0]), .fab1_bytes(fab_bytes[1]), .fab2_bytes(fab_bytes[2]), .fab3_bytes(fab_bytes[3]),
    .fab0_prio(fab_prio[0]), .fab1_prio(fab_prio[1]), .fab2_prio(fab_prio[2]), .fab3_prio(fab_prio[3]),
    .fab0_pri_en(fab_pri_en[0]), .fab1_pri_en(fab_pri_en[1]), .fab2_pri_en(fab_pri_en[2]), .fab3_pri_en(fab_pri_en[3]),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Gather the control outputs, one byte each
  wire [8*OUTPUTS-1:0] watched;
  for (genvar port = 0; port < 4; port++) begin : gather
    assign watched[8*(7*port+0) +: 8] = {7'b0, tx_ack_valid[port]};
    assign watched[8*(7*port+1) +: 8] = tx_xoff[port];
    assign watched[8*(7*port+2) +: 8] = tx_pause[port];
    assign watched[8*(7*port+3) +: 8] = {7'b0, fab_valid[port]};
    assign watched[8*(7*port+4) +: 8] = {7'b0, fab_sop[port]};
    assign watched[8*(7*port+5) +: 8] = {7'b0, fab_eop[port]};
    assign watched[8*(7*port+6) +: 8] = {7'b0, fab_err[port]};
  end
  assign watched[8*28 +: 8] = {7'b0, ring_out_valid};

  string names [OUTPUTS];
  bit checking = 1'b0;
  string phase = "in reset";
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string first_phase [OUTPUTS];

  // Copy each output before $isunknown, which Icarus gets wrong on an
  // indexed part-select
  task automatic check_outputs();
    logic [7:0] value;
    for (int index = 0; index < OUTPUTS; index++) begin
      value = watched[8*index +: 8];
      if ($isunknown(value)) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
          first_phase[index] = phase;
          $display("reset_x: %s is %b at %0.3f ns, %s", names[index], value, $realtime, phase);
        end
        unknown_count[index]++;
      end
    end
  endtask

  // Check every core cycle, and 1 ps after any change of a control output
  always @(negedge core_clk)
    if (checking) check_outputs();

  always @(watched)
    if (checking) begin
      #0.001;
      check_outputs();
    end

  initial begin
    int passed;
    int failed;

    for (int port = 0; port < 4; port++) begin
      pcs_data[port] = {2{IDLE_BLOCK}};
      fab_pri_en[port] = 8'hff;
      names[7*port+0] = $sformatf("tx%0d_ack_valid", port);
      names[7*port+1] = $sformatf("tx%0d_xoff", port);
      names[7*port+2] = $sformatf("tx%0d_pause", port);
      names[7*port+3] = $sformatf("fab%0d_valid", port);
      names[7*port+4] = $sformatf("fab%0d_sop", port);
      names[7*port+5] = $sformatf("fab%0d_eop", port);
      names[7*port+6] = $sformatf("fab%0d_err", port);
    end
    names[28] = "ring_out_valid";

    // Hold every reset from the start
    $display("reset_x: every reset asserted at 0 ns, inputs idle, fab0 and fab2 ready, fab1 and fab3 not ready");
    repeat (CHECK_FROM_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    $display("reset_x: checking from %0.3f ns", $realtime);
    repeat (RESET_RING_CYCLES - CHECK_FROM_RING_CYCLES) @(posedge ring_clk);

    // Release away from every clock edge
    #0.313;
    core_rst_n = 1'b1;
    rx_rst_n = 4'hf;
    ring_rst_n = 1'b1;
    phase = "after release";
    $display("reset_x: every reset released at %0.3f ns", $realtime);

    for (int cycle = 1; cycle <= RUN_CORE_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 1000 == 0)
        $display("reset_x: core cycle %0d of %0d after release", cycle, RUN_CORE_CYCLES);
    end
    #1;

    // Report each control output
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        passed++;
        $display("PASS %s known throughout", names[index]);
      end else begin
        failed++;
        $display("FAIL %s unknown from %0.3f ns (%s), %0d samples", names[index], first_unknown[index],
                 first_phase[index], unknown_count[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reset_x: control outputs were unknown");
    $finish;
  end
endmodule
