// Frame delineation and word alignment

module rxb_deframe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic [127:0] lane_data,
  input  logic [1:0]   lane_is_data,
  input  logic [1:0]   lane_is_start,
  input  logic [1:0]   lane_is_term,
  input  logic [5:0]   lane_term_bytes,
  input  logic [1:0]   lane_seq_ok,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [4:0]   word_bytes,
  output logic         word_first,
  output logic         word_final,
  output logic         word_abort,
  output logic         word_beyond,
  output logic         word_over,
  output logic         word_len_ok,
  output logic         word_tiny,
  output logic [15:0]  word_seq,
  output logic         word_seq_ok
);

  localparam int MAX_WORDS = 576;

  logic [63:0] data0;
  logic [63:0] data1;
  logic        is_data0;
  logic        is_data1;
  logic        is_start0;
  logic        is_start1;
  logic        is_term0;
  logic        is_term1;
  logic [2:0]  term_bytes0;
  logic [2:0]  term_bytes1;

  assign data0 = lane_data[63:0];
  assign data1 = lane_data[127:64];
  assign is_data0 = lane_is_data[0];
  assign is_data1 = lane_is_data[1];
  assign is_start0 = lane_is_start[0];
  assign is_start1 = lane_is_start[1];
  assign is_term0 = lane_is_term[0];
  assign is_term1 = lane_is_term[1];
  assign term_bytes0 = lane_term_bytes[2:0];
  assign term_bytes1 = lane_term_bytes[5:3];

  // Frame state
  // A frame that starts in block 0 has words that straddle two cycles, so block 1 is kept for a cycle
  // (held_lane). A terminate in block 1 of such a frame leaves its bytes for the next cycle (tail).
  logic        active;
  logic        offset;
  logic        tail;
  logic [2:0]  tail_bytes;
  logic [63:0] held_lane;
  logic [9:0]  word_count;
  logic [15:0] seq;
  logic        seq_ok;

  logic        emit;
  logic        final_word;
  logic        abort;
  logic [4:0]  bytes;
  logic        emit_valid;
  logic        frame_start;

  // Choose the word ending in this cycle
  always_comb begin
    emit = 1'b0;
    final_word = 1'b0;
    abort = 1'b0;
    bytes = 5'd16;
    if (tail) begin
      emit = 1'b1;
      final_word = 1'b1;
      bytes = {2'b00, tail_bytes};
    end else if (active && !offset) begin
      emit = 1'b1;
      if (is_data0 && is_data1) begin
        bytes = 5'd16;
      end else if (is_data0 && is_term1) begin
        final_word = 1'b1;
        bytes = 5'd8 + {2'b00, term_bytes1};
      end else if (is_data0) begin
        final_word = 1'b1;
        abort = 1'b1;
        bytes = 5'd8;
      end else if (is_term0) begin
        final_word = 1'b1;
        bytes = {2'b00, term_bytes0};
      end else begin
        final_word = 1'b1;
        abort = 1'b1;
        bytes = 5'd0;
      end
    end else if (active) begin
      emit = 1'b1;
      if (is_data0 && is_data1) begin
        bytes = 5'd16;
      end else if (is_data0 && is_term1) begin
        final_word = term_bytes1 == 3'd0;
        bytes = 5'd16;
      end else if (is_data0) begin
        final_word = 1'b1;
        abort = 1'b1;
        bytes = 5'd16;
      end else if (is_term0) begin
        final_word = 1'b1;
        bytes = 5'd8 + {2'b00, term_bytes0};
      end else begin
        final_word = 1'b1;
        abort = 1'b1;
        bytes = 5'd8;
      end
    end
  end

  // Drop a frame cut before its first byte
  assign emit_valid = emit && !(abort && bytes == 5'd0 && word_count == 10'd0);
  assign frame_start = is_start0 || is_start1;

  // Track the open frame
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active <= 1'b0;
      offset <= 1'b0;
      tail <= 1'b0;
    end else begin
      active <= is_start1 || (is_start0 && is_data1) || (active && is_data0 && is_data1);
      if (is_start1) begin
        offset <= 1'b0;
      end else if (is_start0) begin
        offset <= 1'b1;
      end
      tail <= (active && offset && is_data0 && is_term1 && term_bytes1 != 3'd0) || (is_start0 && is_term1);
    end
  end

  always_ff @(posedge clk) begin
    held_lane <= data1;
    tail_bytes <= term_bytes1;
  end

  // Count words and take the preamble
  always_ff @(posedge clk) begin
    if (frame_start) begin
      word_count <= 10'd0;
    end else if (emit_valid && word_count <= 10'(MAX_WORDS)) begin
      word_count <= word_count + 10'd1;
    end
    if (is_start1) begin
      seq <= {data1[15:8], data1[23:16]};
      seq_ok <= lane_seq_ok[1];
    end else if (is_start0) begin
      seq <= {data0[15:8], data0[23:16]};
      seq_ok <= lane_seq_ok[0];
    end
  end

  // Register the word and its length checks
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit_valid;
    end
  end

  // Load the word only when one is emitted, so that idle links stop its clock
  always_ff @(posedge clk) begin
    if (emit_valid) begin
      word_data[63:0] <= (active && !offset) ? data0 : held_lane;
      word_data[127:64] <= (active && !offset) ? data1 : data0;
      word_bytes <= bytes;
      word_first <= word_count == 10'd0;
      word_final <= final_word;
      word_abort <= abort;
      word_beyond <= word_count >= 10'(MAX_WORDS);
      word_over <= word_count > 10'(MAX_WORDS) || (word_count == 10'(MAX_WORDS) && bytes != 5'd0);
      word_len_ok <= (word_count > 10'd3 || (word_count == 10'd3 && bytes == 5'd16)) && (word_count < 10'(MAX_WORDS) || (word_count == 10'(MAX_WORDS) && bytes == 5'd0));
      word_tiny <= word_count == 10'd0 && bytes <= 5'd4;
      word_seq <= seq;
      word_seq_ok <= seq_ok;
    end
  end

endmodule
