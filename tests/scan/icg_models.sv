// ASAP7 clock gate models

// Liberty gives these cells as a statetable, which read_liberty leaves out.
// The enable latch is open while CLK is low, as in latch_posedge_precontrol.

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  logic enable_latch;
  always_latch
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  logic enable_latch;
  always_latch
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  logic enable_latch;
  always_latch
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
