// PCS lane for power runs

`timescale 1ns/1ps

module power_lane #(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  input  logic         traffic,
  output logic [131:0] pcs_data,
  output logic         pcs_lock
);

  localparam int FRAME_LENGTH = 64;

  bit [31:0] crc_table[256];
  bit [65:0] blocks[$];
  bit [15:0] sequence_number;
  bit [31:0] payload_state;
  int deficit;

  initial begin
    for (int i = 0; i < 256; i++) begin
      bit [31:0] value;
      value = i;
      for (int k = 0; k < 8; k++) value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      crc_table[i] = value;
    end
    payload_state = 32'h1234_5678 + PORT;
    pcs_data = '0;
    pcs_lock = 1'b1;
  end

  function automatic bit [65:0] control_block(bit [7:0] kind, bit [55:0] payload);
    return {payload, kind, 2'b10};
  endfunction

  function automatic void push_idle();
    blocks.push_back(control_block(8'h1E, 56'd0));
  endfunction

  // Encode one untagged data frame with its preamble and gap
  function automatic void push_frame();
    byte unsigned bytes[FRAME_LENGTH];
    bit [31:0] crc;
    bit [63:0] word;

    for (int i = 0; i < FRAME_LENGTH - 4; i++) begin
      payload_state = payload_state * 32'd1664525 + 32'd1013904223;
      bytes[i] = payload_state[31:24];
    end
    bytes[0] = 8'h02;
    bytes[1] = 8'h00;
    bytes[2] = 8'h5A;
    bytes[3] = 8'h00;
    bytes[4] = 8'h00;
    bytes[5] = 8'(PORT);
    bytes[6] = 8'h02;
    bytes[7] = 8'h00;
    bytes[12] = 8'h88;
    bytes[13] = 8'hB5;

    crc = 32'hFFFFFFFF;
    for (int i = 0; i < FRAME_LENGTH - 4; i++) crc = crc_table[(crc ^ bytes[i]) & 8'hFF] ^ (crc >> 8);
    crc = ~crc;
    for (int k = 0; k < 4; k++) bytes[FRAME_LENGTH - 4 + k] = crc[8 * k +: 8];

    // start: sequence number, its complement, then 55 55 D5
    blocks.push_back(control_block(8'h78, {8'hD5, 8'h55, 8'h55, ~sequence_number[7:0], ~sequence_number[15:8],
                                           sequence_number[7:0], sequence_number[15:8]}));
    for (int b = 0; b < FRAME_LENGTH / 8; b++) begin
      for (int k = 0; k < 8; k++) word[8 * k +: 8] = bytes[8 * b + k];
      blocks.push_back({word, 2'b01});
    end
    blocks.push_back(control_block(8'h87, 56'd0));
    sequence_number++;

    // Keep 20 bytes of preamble and gap on average, as at line rate
    deficit += FRAME_LENGTH + 20 - (16 + FRAME_LENGTH);
    while (deficit >= 8) begin
      push_idle();
      deficit -= 8;
    end
  endfunction

  // Drive two blocks a cycle
  always @(posedge rx_clk) begin
    bit [131:0] data;
    while (blocks.size() < 2) begin
      if (traffic) push_frame();
      else push_idle();
    end
    data[65:0] = blocks.pop_front();
    data[131:66] = blocks.pop_front();
    pcs_data <= data;
  end

endmodule
