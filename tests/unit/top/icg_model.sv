// Clock gate cell model

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      open_gate <= ENA | SE;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule
