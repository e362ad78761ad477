// PCS block decoder

module rxb_pcs_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [131:0] pcs_data,
  input  logic         pcs_lock,
  output logic [127:0] lane_data,
  output logic [1:0]   lane_is_data,
  output logic [1:0]   lane_is_start,
  output logic [1:0]   lane_is_term,
  output logic [5:0]   lane_term_bytes,
  output logic [1:0]   lane_seq_ok
);

  logic [131:0] pcs_data_q;
  logic         pcs_lock_q;

  // Register the pins
  always_ff @(posedge clk) begin
    pcs_data_q <= pcs_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcs_lock_q <= 1'b0;
    end else begin
      pcs_lock_q <= pcs_lock;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_block
    logic [1:0]  header;
    logic [63:0] payload;
    logic [7:0]  block_type;
    logic        is_control;
    logic        is_term;
    logic [2:0]  term_bytes;
    logic        seq_ok;

    assign header = pcs_data_q[66*b +: 2];
    assign payload = pcs_data_q[66*b+2 +: 64];
    assign block_type = payload[7:0];
    assign is_control = header == 2'b10;

    // Decode the terminate types
    always_comb begin
      is_term = is_control;
      term_bytes = 3'd0;
      case (block_type)
        8'h87: term_bytes = 3'd0;
        8'h99: term_bytes = 3'd1;
        8'hAA: term_bytes = 3'd2;
        8'hB4: term_bytes = 3'd3;
        8'hCC: term_bytes = 3'd4;
        8'hD2: term_bytes = 3'd5;
        8'hE1: term_bytes = 3'd6;
        8'hFF: term_bytes = 3'd7;
        default: is_term = 1'b0;
      endcase
    end

    // Compare the sequence number with its complement
    assign seq_ok = (payload[31:24] == ~payload[15:8]) && (payload[39:32] == ~payload[23:16]);

    // Move terminate data down to byte 0
    always_ff @(posedge clk) begin
      lane_data[64*b +: 64] <= is_term ? {8'h00, payload[63:8]} : payload;
      lane_term_bytes[3*b +: 3] <= term_bytes;
      lane_seq_ok[b] <= seq_ok;
    end

    // Treat every block as an error while lock is low
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_is_data[b] <= 1'b0;
        lane_is_start[b] <= 1'b0;
        lane_is_term[b] <= 1'b0;
      end else begin
        lane_is_data[b] <= pcs_lock_q && header == 2'b01;
        lane_is_start[b] <= pcs_lock_q && is_control && block_type == 8'h78;
        lane_is_term[b] <= pcs_lock_q && is_term;
      end
    end
  end

endmodule
