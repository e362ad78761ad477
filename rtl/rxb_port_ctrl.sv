// Port stop and start

module rxb_port_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       stopped,
  output logic       stop,
  output logic       gate_enable,
  output logic [1:0] state,
  output logic       port_start
);

  localparam logic [1:0] UP = 2'd0;
  localparam logic [1:0] STOPPING = 2'd1;
  localparam logic [1:0] DOWN = 2'd2;
  localparam logic [1:0] STARTING = 2'd3;

  logic settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= UP;
      stop <= 1'b0;
      gate_enable <= 1'b1;
      port_start <= 1'b0;
      settled <= 1'b0;
    end else begin
      port_start <= 1'b0;
      case (state)
        UP: begin
          if (!enable) begin
            state <= STOPPING;
            stop <= 1'b1;
          end
        end

        // Close the gate only once the partition has answered
        STOPPING: begin
          if (stopped) begin
            state <= DOWN;
            gate_enable <= 1'b0;
          end
        end

        DOWN: begin
          if (enable) begin
            state <= STARTING;
            gate_enable <= 1'b1;
            settled <= 1'b0;
          end
        end

        // Give the partition two clock edges with the stop still high
        default: begin
          if (stop) begin
            settled <= 1'b1;
            if (settled) begin
              stop <= 1'b0;
              port_start <= 1'b1;
            end
          end else if (!stopped) begin
            state <= UP;
          end
        end
      endcase
    end
  end

endmodule
