// Pause timers

module rxb_pause_timers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         load,
  input  logic [7:0]   load_mask,
  input  logic [127:0] load_time,
  output logic [7:0]   pause
);

  localparam logic [12:0] PHASE_STEP = 13'd800;
  localparam logic [12:0] PHASE_MODULUS = 13'd4608;
  localparam logic [12:0] PHASE_LIMIT = PHASE_MODULUS - PHASE_STEP;

  logic [12:0] phase;
  logic        quantum;
  logic [15:0] timer [8];

  // count quanta of 512 bit times
  assign quantum = phase >= PHASE_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 13'd0;
    end else if (quantum) begin
      phase <= phase - PHASE_LIMIT;
    end else begin
      phase <= phase + PHASE_STEP;
    end
  end

  // load, or count down once a quantum
  for (genvar i = 0; i < 8; i++) begin : g_timer
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        timer[i] <= 16'd0;
      end else if (load && load_mask[i]) begin
        timer[i] <= load_time[16*i +: 16];
      end else if (quantum && pause[i]) begin
        timer[i] <= timer[i] - 16'd1;
      end
    end

    assign pause[i] = timer[i] != 16'd0;
  end

endmodule
