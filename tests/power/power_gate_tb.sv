// Netlist replay for power estimates

`timescale 1ns/1ps

module power_gate_tb;

  logic core_clk = 0;
`ifdef POWER_TOP
  logic rx_clk0 = 0;
  logic rx_clk1 = 0;
  logic rx_clk2 = 0;
  logic rx_clk3 = 0;
  logic ring_clk = 0;
`else
  logic rx_clk = 0;
`endif

  `include "gate_pins.svh"

  string pins_path;
  string vcd_path;
  longint window_from;
  longint window_to;
  realtime core_period = 0.888889;
  realtime rx_period = 1.28;
  realtime ring_period = 4.0;

  // Locals of the processes below sit here, because tracing them trips the simulator's localize pass
  longint core_edges = 0;
  realtime next_edge;
  int pins_file;
  longint stamp;
  logic [PIN_BITS-1:0] value;
  longint lines = 0;
  bit dumping = 0;
  longint acks = 0;

  // Clocks as in the RTL run, with port 0's rx phase in the partition

  initial begin
    forever begin
      next_edge = 0.3 + core_edges * core_period / 2.0;
      if (next_edge > $realtime) #(next_edge - $realtime);
      core_clk = ~core_clk;
      core_edges++;
    end
  end

`ifdef POWER_TOP
  initial begin #0.17; forever #(rx_period / 2.0) rx_clk0 = ~rx_clk0; end
  initial begin #0.53; forever #(rx_period / 2.0) rx_clk1 = ~rx_clk1; end
  initial begin #0.91; forever #(rx_period / 2.0) rx_clk2 = ~rx_clk2; end
  initial begin #1.13; forever #(rx_period / 2.0) rx_clk3 = ~rx_clk3; end
  initial begin #1.7; forever #(ring_period / 2.0) ring_clk = ~ring_clk; end
`else
  initial begin #0.17; forever #(rx_period / 2.0) rx_clk = ~rx_clk; end
`endif

  // Count retry messages, to compare with the RTL run
  always @(posedge core_clk) if (dumping && ack_valid) acks++;

  // Apply the recorded pins at their times and dump the window

  initial begin
    if (!$value$plusargs("pins=%s", pins_path) || !$value$plusargs("vcd=%s", vcd_path)
        || !$value$plusargs("from=%d", window_from) || !$value$plusargs("to=%d", window_to))
      $fatal(1, "power_gate_tb needs +pins, +vcd, +from and +to");
    pins_file = $fopen(pins_path, "r");
    if (pins_file == 0) $fatal(1, "cannot open %s", pins_path);
    while ($fscanf(pins_file, "%d %h\n", stamp, value) == 2) begin
      if (!dumping && stamp >= window_from) begin
        #((window_from / 1000.0) - $realtime);
        $dumpfile(vcd_path);
`ifdef POWER_TOP
        // Dump the top's nets and its instances' pins, but not the inside of the partitions, which are
        // macros in the top's database
        $dumpvars(2, part);
`else
        $dumpvars(0, part);
`endif
        dumping = 1;
      end
      if (stamp >= window_to) break;
      #((stamp / 1000.0) - $realtime);
      pins = value;
      lines++;
    end
    #((window_to / 1000.0) - $realtime);
    $dumpflush;
    $display("power_gate_tb: replayed %0d pin records, window %0d to %0d ps", lines, window_from, window_to);
    $display("ACKS %0d", acks);
    $finish;
  end

endmodule
