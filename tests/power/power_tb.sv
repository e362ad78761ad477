// Activity run for power estimates

`timescale 1ns/1ps

module power_tb;

  // clocks and resets
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  // fabric and ring stay quiet, and test is off
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  `define POWER_PORT(p) \
    logic rx_clk``p = 0; \
    logic rx_rst_n``p = 0; \
    logic [131:0] pcs``p``_data; \
    logic pcs``p``_lock; \
    logic tx``p``_ack_valid; \
    logic tx``p``_ack_nack; \
    logic [15:0] tx``p``_ack_seq; \
    logic [7:0] tx``p``_xoff; \
    logic [7:0] tx``p``_pause; \
    logic fab``p``_valid; \
    logic fab``p``_ready = 1; \
    logic [127:0] fab``p``_data; \
    logic fab``p``_sop; \
    logic fab``p``_eop; \
    logic fab``p``_err; \
    logic [4:0] fab``p``_bytes; \
    logic [2:0] fab``p``_prio; \
    logic [7:0] fab``p``_pri_en = 8'hFF; \
    power_lane #(.PORT(p)) u_lane``p (.rx_clk(rx_clk``p), .traffic(traffic), .pcs_data(pcs``p``_data), \
                                      .pcs_lock(pcs``p``_lock));

  bit traffic = 0;
  `POWER_PORT(0)
  `POWER_PORT(1)
  `POWER_PORT(2)
  `POWER_PORT(3)

  jesi_rxb dut (.*);

  // recorder of the replayed level's pins
  `include "power_bind.svh"

  // run settings
  string case_name = "idle";
  int warmup_cycles = 3000;
  int window_cycles = 4000;
  realtime core_period = 0.888889;
  realtime rx_period = 1.28;
  realtime ring_period = 4.0;
  longint core_cycles = 0;
  longint frames_out [4] = '{default: 0};
  longint acks = 0;
  bit in_window = 0;
  realtime window_start;

  // Clocks

  initial begin : core_clock
    realtime origin;
    longint edges;
    origin = 0.3;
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
    #1.7;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial begin #0.17; forever #(rx_period / 2.0) rx_clk0 = ~rx_clk0; end
  initial begin #0.53; forever #(rx_period / 2.0) rx_clk1 = ~rx_clk1; end
  initial begin #0.91; forever #(rx_period / 2.0) rx_clk2 = ~rx_clk2; end
  initial begin #1.13; forever #(rx_period / 2.0) rx_clk3 = ~rx_clk3; end

  // Count delivered frames

  always @(posedge core_clk) begin
    core_cycles++;
    if (in_window) begin
      if (tx0_ack_valid) acks++;
      if (fab0_valid && fab0_eop) frames_out[0]++;
      if (fab1_valid && fab1_eop) frames_out[1]++;
      if (fab2_valid && fab2_eop) frames_out[2]++;
      if (fab3_valid && fab3_eop) frames_out[3]++;
    end
  end

  // Main sequence

  initial begin : main
    if ($value$plusargs("case=%s", case_name)) ;
    if ($value$plusargs("warmup=%d", warmup_cycles)) ;
    if ($value$plusargs("window=%d", window_cycles)) ;
    if (case_name != "idle" && case_name != "load") begin
      $display("power_tb: unknown case %s", case_name);
      $fatal(1, "unknown case");
    end
    $display("power_tb: case %s, warm-up %0d and window %0d core cycles", case_name, warmup_cycles, window_cycles);

    // Release the resets apart, as at power-up
    #60;
    rx_rst_n0 = 1;
    #1.1;
    rx_rst_n1 = 1;
    #0.6;
    rx_rst_n2 = 1;
    #0.9;
    rx_rst_n3 = 1;
    #1.3;
    ring_rst_n = 1;
    #0.7;
    core_rst_n = 1;

    // Start traffic after the links settle
    repeat (64) @(posedge core_clk);
    if (case_name == "load") traffic = 1;
    repeat (warmup_cycles) @(posedge core_clk);

    // Mark the window for the replay
    window_start = $realtime;
    $display("WINDOW %0.0f %0.0f", window_start * 1000.0, (window_start + window_cycles * core_period) * 1000.0);
    in_window = 1;
    repeat (window_cycles) @(posedge core_clk);
    in_window = 0;

    $display("power_tb: window of %0d core cycles, %0.1f ns", window_cycles, window_cycles * core_period);
    for (int p = 0; p < 4; p++)
      $display("power_tb: fab%0d delivered %0d frames, %0.2f%% of line rate", p, frames_out[p],
               100.0 * frames_out[p] * (84.0 * 8.0 / 100.0) / (window_cycles * core_period));
    $display("ACKS %0d", acks);
    $display("power_tb: done");
    $finish;
  end

endmodule
