// CRC-32 check and FCS removal

module rxb_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [4:0]   word_bytes,
  input  logic         word_first,
  input  logic         word_final,
  input  logic         word_abort,
  input  logic         word_beyond,
  input  logic         word_over,
  input  logic         word_len_ok,
  input  logic         word_tiny,
  input  logic [15:0]  word_seq,
  input  logic         word_seq_ok,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [4:0]   out_bytes,
  output logic [15:0]  out_seq,
  output logic         out_seq_ok,
  output logic         out_crc_ok,
  output logic         out_len_ok,
  output logic         out_abort
);

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [4:0]   bytes;
    logic [15:0]  seq;
    logic         seq_ok;
    logic         crc_ok;
    logic         len_ok;
    logic         aborted;
  } entry_t;

  // Register taps of each next-state bit over 16 bytes
  function automatic logic [31:0] state_taps(input logic [4:0] row);
    case (row)
      5'd0: state_taps = 32'heb46de2f;
      5'd1: state_taps = 32'hd68dbc5e;
      5'd2: state_taps = 32'had1b78bc;
      5'd3: state_taps = 32'h5a36f178;
      5'd4: state_taps = 32'hb46de2f1;
      5'd5: state_taps = 32'h68dbc5e2;
      5'd6: state_taps = 32'h3af155ea;
      5'd7: state_taps = 32'h75e2abd5;
      5'd8: state_taps = 32'hebc557ab;
      5'd9: state_taps = 32'h3ccc7178;
      5'd10: state_taps = 32'h92de3cde;
      5'd11: state_taps = 32'h25bc79bc;
      5'd12: state_taps = 32'h4b78f379;
      5'd13: state_taps = 32'h96f1e6f2;
      5'd14: state_taps = 32'h2de3cde4;
      5'd15: state_taps = 32'h5bc79bc9;
      5'd16: state_taps = 32'h5cc9e9bc;
      5'd17: state_taps = 32'hb993d378;
      5'd18: state_taps = 32'h7327a6f0;
      5'd19: state_taps = 32'he64f4de1;
      5'd20: state_taps = 32'h27d845ec;
      5'd21: state_taps = 32'ha4f655f7;
      5'd22: state_taps = 32'ha2aa75c1;
      5'd23: state_taps = 32'h4554eb82;
      5'd24: state_taps = 32'h61ef092a;
      5'd25: state_taps = 32'h2898cc7b;
      5'd26: state_taps = 32'h513198f7;
      5'd27: state_taps = 32'h4925efc1;
      5'd28: state_taps = 32'h790d01ac;
      5'd29: state_taps = 32'hf21a0359;
      5'd30: state_taps = 32'h0f72d89c;
      5'd31: state_taps = 32'hf5a36f17;
      default: state_taps = '0;
    endcase
  endfunction

  // Data taps of each next-state bit
  function automatic logic [127:0] data_taps(input logic [4:0] row);
    case (row)
      5'd0: data_taps = 128'h04d101df481b4e5af182fa07eb46de2f;
      5'd1: data_taps = 128'h09a203be90369cb5e305f40fd68dbc5e;
      5'd2: data_taps = 128'h1344077d206d396bc60be81fad1b78bc;
      5'd3: data_taps = 128'h26880efa40da72d78c17d03f5a36f178;
      5'd4: data_taps = 128'h4d101df481b4e5af182fa07eb46de2f1;
      5'd5: data_taps = 128'h9a203be90369cb5e305f40fd68dbc5e2;
      5'd6: data_taps = 128'h3091760d4ec8d8e6913c7bfd3af155ea;
      5'd7: data_taps = 128'h6122ec1a9d91b1cd2278f7fa75e2abd5;
      5'd8: data_taps = 128'hc245d8353b23639a44f1eff4ebc557ab;
      5'd9: data_taps = 128'h805ab1b53e5d896e786125ee3ccc7178;
      5'd10: data_taps = 128'h046462b534a05c860140b1db92de3cde;
      5'd11: data_taps = 128'h08c8c56a6940b90c028163b725bc79bc;
      5'd12: data_taps = 128'h11918ad4d28172180502c76e4b78f379;
      5'd13: data_taps = 128'h232315a9a502e4300a058edc96f1e6f2;
      5'd14: data_taps = 128'h46462b534a05c860140b1db92de3cde4;
      5'd15: data_taps = 128'h8c8c56a6940b90c028163b725bc79bc9;
      5'd16: data_taps = 128'h1dc9ac92600c6fdaa1ae8ce35cc9e9bc;
      5'd17: data_taps = 128'h3b935924c018dfb5435d19c6b993d378;
      5'd18: data_taps = 128'h7726b2498031bf6a86ba338d7327a6f0;
      5'd19: data_taps = 128'hee4d649300637ed50d74671ae64f4de1;
      5'd20: data_taps = 128'hd84bc8f948ddb3f0eb6a343227d845ec;
      5'd21: data_taps = 128'hb446902dd9a029bb27569263a4f655f7;
      5'd22: data_taps = 128'h6c5c2184fb5b1d2cbf2fdec0a2aa75c1;
      5'd23: data_taps = 128'hd8b84309f6b63a597e5fbd814554eb82;
      5'd24: data_taps = 128'hb5a187cca5773ae80d3d810561ef092a;
      5'd25: data_taps = 128'h6f920e4602f53b8aebf9f80d2898cc7b;
      5'd26: data_taps = 128'hdf241c8c05ea7715d7f3f01a513198f7;
      5'd27: data_taps = 128'hba9938c743cfa0715e651a334925efc1;
      5'd28: data_taps = 128'h71e37051cf840eb84d48ce61790d01ac;
      5'd29: data_taps = 128'he3c6e0a39f081d709a919cc2f21a0359;
      5'd30: data_taps = 128'hc35cc098760b74bbc4a1c3820f72d89c;
      5'd31: data_taps = 128'h826880efa40da72d78c17d03f5a36f17;
      default: data_taps = '0;
    endcase
  endfunction

  // Register after a good FCS and then k zero bytes
  // The last word is padded with zero bytes, so the register is compared with the residue advanced by the pad.
  function automatic logic [31:0] residue(input logic [4:0] row);
    case (row)
      5'd0: residue = 32'hdebb20e3;
      5'd1: residue = 32'h39dd08e2;
      5'd2: residue = 32'h4e3d5e5c;
      5'd3: residue = 32'h62932081;
      5'd4: residue = 32'h9add2096;
      5'd5: residue = 32'h19f6eb51;
      5'd6: residue = 32'h1c759789;
      5'd7: residue = 32'h94784e13;
      5'd8: residue = 32'h842a3990;
      5'd9: residue = 32'hf08bb97d;
      5'd10: residue = 32'h2e448638;
      5'd11: residue = 32'h282cfc18;
      5'd12: residue = 32'h1344b4aa;
      5'd13: residue = 32'h36100e42;
      5'd14: residue = 32'h98e430b2;
      5'd15: residue = 32'h25f73690;
      5'd16: residue = 32'hf02a6472;
      default: residue = '0;
    endcase
  endfunction
  // Stage 1: mask the bytes past the end, fold the data and pick the residue
  logic [127:0] masked_data;
  logic [31:0]  data_term;

  for (genvar i = 0; i < 16; i++) begin : g_mask
    assign masked_data[8*i +: 8] = (5'(i) < word_bytes) ? word_data[8*i +: 8] : 8'h00;
  end

  for (genvar i = 0; i < 32; i++) begin : g_data_term
    assign data_term[i] = ^(masked_data & data_taps(5'(i)));
  end

  logic         s1_valid;
  logic [127:0] s1_data;
  logic [31:0]  s1_term;
  logic [31:0]  s1_residue;
  logic [4:0]   s1_bytes;
  logic         s1_first;
  logic         s1_final;
  logic         s1_abort;
  logic         s1_beyond;
  logic         s1_over;
  logic         s1_len_ok;
  logic         s1_tiny;
  logic [15:0]  s1_seq;
  logic         s1_seq_ok;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= word_valid;
    end
  end

  // Load stage 1 only with a word, so that idle links stop its clock
  always_ff @(posedge clk) begin
    if (word_valid) begin
      s1_data <= masked_data;
      s1_term <= data_term;
      s1_residue <= residue(5'd16 - word_bytes);
      s1_bytes <= word_bytes;
      s1_first <= word_first;
      s1_final <= word_final;
      s1_abort <= word_abort;
      s1_beyond <= word_beyond;
      s1_over <= word_over;
      s1_len_ok <= word_len_ok;
      s1_tiny <= word_tiny;
      s1_seq <= word_seq;
      s1_seq_ok <= word_seq_ok;
    end
  end

  // Stage 2: fold the register and compare with the residue
  logic [31:0] crc;
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic        crc_match;

  assign crc_start = s1_first ? 32'hFFFF_FFFF : crc;

  for (genvar i = 0; i < 32; i++) begin : g_state_term
    assign crc_next[i] = ^(crc_start & state_taps(5'(i))) ^ s1_term[i];
  end

  assign crc_match = crc_next == s1_residue;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      crc <= crc_next;
    end
  end

  // Hold one word back so that the FCS can be dropped
  logic         held_valid;
  logic [127:0] held_data;
  logic         held_first;
  logic [15:0]  held_seq;
  logic         held_seq_ok;
  entry_t       held_out;
  entry_t       new_out;
  logic         push_held;
  logic         push_new;
  logic         load_held;

  always_comb begin
    held_out.data = held_data;
    held_out.first = held_first;
    held_out.seq = held_seq;
    held_out.seq_ok = held_seq_ok;
    held_out.last = 1'b0;
    held_out.bytes = 5'd16;
    held_out.crc_ok = 1'b0;
    held_out.len_ok = 1'b0;
    held_out.aborted = 1'b0;
    new_out.data = s1_data;
    new_out.first = s1_first;
    new_out.last = 1'b1;
    new_out.bytes = 5'd0;
    new_out.seq = s1_seq;
    new_out.seq_ok = s1_seq_ok;
    new_out.crc_ok = crc_match;
    new_out.len_ok = s1_len_ok;
    new_out.aborted = 1'b0;
    push_held = 1'b0;
    push_new = 1'b0;
    load_held = 1'b0;
    if (s1_valid) begin
      if (!s1_final) begin
        // Stop storing after 9,216 bytes but keep folding the CRC
        push_held = held_valid;
        load_held = !s1_beyond;
      end else if (s1_abort) begin
        new_out.crc_ok = 1'b0;
        new_out.len_ok = 1'b0;
        new_out.aborted = 1'b1;
        if (held_valid) begin
          push_held = 1'b1;
          held_out.last = 1'b1;
          held_out.aborted = 1'b1;
        end else begin
          push_new = s1_bytes != 5'd0 || !s1_first;
          new_out.bytes = s1_first ? s1_bytes : 5'd0;
        end
      end else if (s1_tiny) begin
        push_new = 1'b1;
        new_out.bytes = 5'd1;
        new_out.crc_ok = 1'b0;
      end else if (s1_over) begin
        push_held = held_valid;
        push_new = 1'b1;
      end else if (s1_bytes > 5'd4) begin
        push_held = held_valid;
        push_new = 1'b1;
        new_out.bytes = s1_bytes - 5'd4;
      end else begin
        push_held = 1'b1;
        held_out.last = 1'b1;
        held_out.bytes = 5'd12 + s1_bytes;
        held_out.crc_ok = crc_match;
        held_out.len_ok = s1_len_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held_valid <= 1'b0;
    end else if (s1_valid) begin
      held_valid <= load_held;
    end
  end

  always_ff @(posedge clk) begin
    if (load_held) begin
      held_data <= s1_data;
      held_first <= s1_first;
      held_seq <= s1_seq;
      held_seq_ok <= s1_seq_ok;
    end
  end

  // Queue up to two words, one leaving each cycle
  // The end of a frame can release the held word and the last word together. A frame yields at most
  // one word a cycle, so one extra entry absorbs this.
  logic   head_valid;
  logic   next_valid;
  entry_t head;
  entry_t next;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= next_valid || push_held || push_new;
      next_valid <= next_valid ? (push_held || push_new) : (push_held && push_new);
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      head <= next;
    end else if (push_held) begin
      head <= held_out;
    end else if (push_new) begin
      head <= new_out;
    end
    if (next_valid && push_held) begin
      next <= held_out;
    end else if (push_held || push_new) begin
      next <= new_out;
    end
  end

  assign out_valid = head_valid;
  assign out_data = head.data;
  assign out_first = head.first;
  assign out_last = head.last;
  assign out_bytes = head.bytes;
  assign out_seq = head.seq;
  assign out_seq_ok = head.seq_ok;
  assign out_crc_ok = head.crc_ok;
  assign out_len_ok = head.len_ok;
  assign out_abort = head.aborted;

endmodule
