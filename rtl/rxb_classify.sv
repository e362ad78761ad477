// Frame classification

module rxb_classify (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         take,
  input  logic [127:0] data,
  input  logic         first,
  input  logic         last,
  input  logic [4:0]   bytes,
  input  logic         crc_ok,
  input  logic         len_ok,
  input  logic         abort,
  input  logic [2:0]   default_prio,
  output logic         control,
  output logic [2:0]   prio,
  output logic         pause_load,
  output logic [7:0]   pause_mask,
  output logic [127:0] pause_time
);

  logic       has_type;
  logic       has_pcp;
  logic       vlan_tagged;
  logic       opcode_pause;
  logic       opcode_pfc;
  logic       pause_frame;
  logic       pfc_frame;
  logic [1:0] word_index;

  // Bytes 12 to 15 count only when the first word holds them.
  assign has_type = bytes[4] || bytes[3:1] == 3'b111;
  assign has_pcp = bytes[4] || bytes[3:0] == 4'd15;

  // EtherType, TPID and opcode of the first word
  assign control = has_type && data[103:96] == 8'h88 && data[111:104] == 8'h08;
  assign vlan_tagged = has_pcp && data[103:96] == 8'h81 && data[111:104] == 8'h00;
  assign opcode_pause = bytes[4] && data[119:112] == 8'h00 && data[127:120] == 8'h01;
  assign opcode_pfc = bytes[4] && data[119:112] == 8'h01 && data[127:120] == 8'h01;
  assign prio = vlan_tagged ? data[119:117] : default_prio;

  // track an open PAUSE or PFC frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_frame <= 1'b0;
      pfc_frame <= 1'b0;
      word_index <= 2'd0;
    end else if (take) begin
      if (first) begin
        pause_frame <= control && opcode_pause && !last;
        pfc_frame <= control && opcode_pfc && !last;
        word_index <= 2'd1;
      end else begin
        if (last) begin
          pause_frame <= 1'b0;
          pfc_frame <= 1'b0;
        end
        if (word_index != 2'd3) begin
          word_index <= word_index + 2'd1;
        end
      end
    end
  end

  // capture the times from words 1 and 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_mask <= 8'd0;
      pause_time <= 128'd0;
    end else if (take && !first) begin
      if (word_index == 2'd1 && pause_frame) begin
        pause_mask <= 8'hff;
        pause_time <= {8{data[7:0], data[15:8]}};
      end
      if (word_index == 2'd1 && pfc_frame) begin
        pause_mask <= data[15:8];
        for (int i = 0; i < 7; i++) begin
          pause_time[16*i +: 16] <= {data[16*i+16 +: 8], data[16*i+24 +: 8]};
        end
      end
      if (word_index == 2'd2 && pfc_frame) begin
        pause_time[127:112] <= {data[7:0], data[15:8]};
      end
    end
  end

  // load at a good end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_load <= 1'b0;
    end else begin
      pause_load <= take && !first && last && (pause_frame || pfc_frame) && crc_ok && len_ok && !abort;
    end
  end

endmodule
