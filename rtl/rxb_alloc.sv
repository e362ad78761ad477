// Free-cell allocator

module rxb_alloc (
  input  logic         clk,
  input  logic         rst_n,

  // Writers, one a port: the first held cell was taken this cycle
  input  logic [3:0]   take,
  output logic [3:0]   held_valid,
  output logic [31:0]  held_cell,
  output logic [7:0]   held_count,

  // Readers, one a port: a cell of the port's group is free again
  input  logic [3:0]   free_valid,
  input  logic [31:0]  free_row,

  // Free bitmap of each group, for the occupancy check
  output logic [511:0] free_map
);

  // Rows 0 to 15 are the initial queue tails and rows 16 to 19 the held cells
  localparam logic [255:0] RESET_FREE = {{236{1'b1}}, 20'd0};

  // Register the readers' frees, which come from the far ends of the strip
  logic [3:0]  freed;
  logic [31:0] freed_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= '0;
    end else begin
      freed <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_row <= free_row;
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [255:0] free;
    logic [7:0]   held [2][2];
    logic [1:0]   count [2];

    // Hold the search: chunk found in the first cycle, row in the second
    logic         search;
    logic         target;
    logic [3:0]   chunk;
    logic [15:0]  chunk_select;
    logic [15:0]  chunk_bits;

    // Find the first chunk of 16 cells with a free one
    logic [15:0] chunk_any;
    logic [15:0] chunk_first;
    logic [15:0] chunk_word;
    logic [3:0]  chunk_index;
    logic        found;

    always_comb begin
      for (int c = 0; c < 16; c++) begin
        chunk_any[c] = |free[c*16 +: 16];
      end
      found = |chunk_any;
      for (int c = 0; c < 16; c++) begin
        chunk_first[c] = chunk_any[c] & ~|(chunk_any << (16 - c));
      end
      chunk_word = '0;
      chunk_index = '0;
      for (int c = 0; c < 16; c++) begin
        chunk_word = chunk_word | (free[c*16 +: 16] & {16{chunk_first[c]}});
        chunk_index = chunk_index | (4'(c) & {4{chunk_first[c]}});
      end
    end

    // Find the first free cell in that chunk
    logic [15:0]  bit_first;
    logic [3:0]   bit_index;
    logic [7:0]   new_row;
    logic [255:0] taken;

    always_comb begin
      for (int b = 0; b < 16; b++) begin
        bit_first[b] = chunk_bits[b] & ~|(chunk_bits << (16 - b));
      end
      bit_index = '0;
      for (int b = 0; b < 16; b++) begin
        bit_index = bit_index | (4'(b) & {4{bit_first[b]}});
      end
      new_row = {chunk, bit_index};
      for (int c = 0; c < 16; c++) begin
        taken[c*16 +: 16] = bit_first & {16{chunk_select[c] & search}};
      end
    end

    // Refill the writer with fewer held cells, writer 0 on a tie
    logic [1:0] left [2];
    logic       need;
    logic       choose;

    always_comb begin
      for (int j = 0; j < 2; j++) begin
        left[j] = count[j] - 2'(take[2*g+j]);
      end
      need = (left[0] != 2'd2) | (left[1] != 2'd2);
      choose = left[1] < left[0];
    end

    // Start a search every other cycle, so that each sees the last one's
    // cell already taken out of the bitmap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        search <= 1'b0;
      end else begin
        search <= ~search & need & found;
      end
    end

    always_ff @(posedge clk) begin
      if (!search) begin
        target <= choose;
        chunk <= chunk_index;
        chunk_select <= chunk_first;
        chunk_bits <= chunk_word;
      end
    end

    // Take the found cell out, and return the freed ones
    logic [255:0] returned;

    always_comb begin
      returned = '0;
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 256; c++) begin
          returned[c] = returned[c] | (freed[2*g+r] & (freed_row[(2*g+r)*8 +: 8] == 8'(c)));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free <= RESET_FREE;
      end else begin
        free <= (free | returned) & ~taken;
      end
    end

    // Keep two cells for each writer, oldest first
    for (genvar j = 0; j < 2; j++) begin : g_writer
      logic deliver;
      logic used;

      assign deliver = search & (target == 1'(j));
      assign used = take[2*g+j];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[j] <= 2'd2;
          held[j][0] <= 8'(16 + 2*j);
          held[j][1] <= 8'(17 + 2*j);
        end else begin
          if (used) begin
            held[j][0] <= held[j][1];
          end
          if (deliver) begin
            if (count[j] - 2'(used) == 2'd0) begin
              held[j][0] <= new_row;
            end else begin
              held[j][1] <= new_row;
            end
          end
          count[j] <= count[j] - 2'(used) + 2'(deliver);
        end
      end

      assign held_valid[2*g+j] = count[j] != 2'd0;
      assign held_cell[(2*g+j)*8 +: 8] = held[j][0];
      assign held_count[(2*g+j)*2 +: 2] = count[j];
    end

    assign free_map[g*256 +: 256] = free;

    // Catch a cell freed twice
    always_ff @(posedge clk) begin
      if (rst_n) begin
        for (int r = 0; r < 2; r++) begin
          if (freed[2*g+r]) begin
            assert (!free[freed_row[(2*g+r)*8 +: 8]]);
          end
        end
      end
    end
  end

endmodule
