// Frame and byte counters

module rxb_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_good,
  input  logic        count_errored,
  input  logic        count_dropped,
  input  logic [2:0]  count_prio,
  input  logic [13:0] count_length,
  input  logic        read_req,
  input  logic [4:0]  read_sel,
  input  logic        read_enable,
  output logic        read_valid,
  output logic [47:0] read_data
);

  logic [7:0]  good;
  logic [7:0]  errored;
  logic [7:0]  dropped;
  logic [13:0] length;

  logic [15:0] frames_low [8];
  logic [23:0] frames_high [8];
  logic [15:0] bytes_low [8];
  logic [31:0] bytes_high [8];
  logic [15:0] errored_low [8];
  logic [15:0] errored_high [8];
  logic [15:0] dropped_low [8];
  logic [15:0] dropped_high [8];

  logic [2:0]  read_prio;
  logic [47:0] read_value;

  // register the event, one-hot by priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good <= 8'd0;
      errored <= 8'd0;
      dropped <= 8'd0;
      length <= 14'd0;
    end else begin
      good <= {8{count_good}} & (8'd1 << count_prio);
      errored <= {8{count_errored}} & (8'd1 << count_prio);
      dropped <= {8{count_dropped}} & (8'd1 << count_prio);
      length <= count_length;
    end
  end

  // Each counter is split at bit 16. The upper part takes the carry of the
  // lower part in the same cycle, but its own carry chain starts at its flops.
  for (genvar i = 0; i < 8; i++) begin : g_prio
    logic [16:0] byte_sum;

    assign byte_sum = {1'b0, bytes_low[i]} + {3'd0, length};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frames_low[i] <= 16'd0;
        frames_high[i] <= 24'd0;
        bytes_low[i] <= 16'd0;
        bytes_high[i] <= 32'd0;
      end else if (good[i]) begin
        frames_low[i] <= frames_low[i] + 16'd1;
        if (&frames_low[i]) begin
          frames_high[i] <= frames_high[i] + 24'd1;
        end
        bytes_low[i] <= byte_sum[15:0];
        if (byte_sum[16]) begin
          bytes_high[i] <= bytes_high[i] + 32'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        errored_low[i] <= 16'd0;
        errored_high[i] <= 16'd0;
      end else if (errored[i]) begin
        errored_low[i] <= errored_low[i] + 16'd1;
        if (&errored_low[i]) begin
          errored_high[i] <= errored_high[i] + 16'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dropped_low[i] <= 16'd0;
        dropped_high[i] <= 16'd0;
      end else if (dropped[i]) begin
        dropped_low[i] <= dropped_low[i] + 16'd1;
        if (&dropped_low[i]) begin
          dropped_high[i] <= dropped_high[i] + 16'd1;
        end
      end
    end
  end

  // select the counter for a read
  assign read_prio = read_sel[4:2];

  always_comb begin
    case (read_sel[1:0])
      2'd0: read_value = {8'd0, frames_high[read_prio], frames_low[read_prio]};
      2'd1: read_value = {bytes_high[read_prio], bytes_low[read_prio]};
      2'd2: read_value = {16'd0, errored_high[read_prio], errored_low[read_prio]};
      default: read_value = {16'd0, dropped_high[read_prio], dropped_low[read_prio]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= 48'd0;
    end else begin
      read_valid <= read_req && read_enable;
      if (read_req) begin
        read_data <= read_value;
      end
    end
  end

endmodule
