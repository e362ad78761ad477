// Buffer group

module rxb_group #(
  parameter int GROUP = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Bank-pair clock gates
  input  logic [3:0]   pair_clk,
  output logic [3:0]   pair_enable,

  // Writers 0 and 1 (ports 2g and 2g+1), from the partition pin registers
  input  logic [1:0]   cell_valid,
  input  logic [255:0] cell_data,
  input  logic [1:0]   cell_start,
  input  logic [5:0]   cell_prio,
  input  logic [1:0]   cell_last,
  input  logic [1:0]   cell_err,
  input  logic [1:0]   cell_close,
  input  logic [13:0]  cell_bytes,

  // Queue tails and held cells
  output logic [1:0]   write_valid,
  output logic [5:0]   write_prio,
  output logic [15:0]  write_next,
  input  logic [15:0]  write_cell,
  input  logic [1:0]   held_valid,
  input  logic [15:0]  held_cell,

  // Readers 0 and 1 (read ports 2g and 2g+1)
  input  logic [15:0]  read_row,
  input  logic [7:0]   read_mask,
  input  logic [1:0]   link_valid,
  input  logic [15:0]  link_row,
  output logic [255:0] read_data,
  output logic [31:0]  link_data
);

  // Count the rotation phase. Every copy of it leaves reset in the same
  // cycle, so each unit keeps its own instead of a long wire from one counter.
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Find the owner of each pair in the next cycle (agent a, pair (a + t) mod 4)
  logic [1:0] owner [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      owner[w] = 2'(w) - phase - 2'd1;
    end
  end

  // Build each writer's command from word 0
  logic [1:0]  start;
  logic [31:0] entry [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [1:0] end_type;
      logic       frame_end;
      logic [6:0] bytes;
      logic [30:0] fields;

      frame_end = cell_last[j] | cell_close[j];
      if (cell_close[j] || (cell_last[j] && cell_err[j])) begin
        end_type = 2'b10;
      end else if (cell_last[j]) begin
        end_type = 2'b01;
      end else begin
        end_type = 2'b00;
      end
      if (cell_last[j] && !cell_close[j]) begin
        bytes = cell_bytes[j*7 +: 7];
      end else begin
        bytes = '0;
      end

      start[j] = cell_valid[j] & cell_start[j];
      fields = {1'b1, end_type, 4'b0000, 1'(GROUP), held_cell[j*8 +: 8], frame_end, bytes, 7'b0000000};
      entry[j] = {fields, ^fields};
    end
  end

  assign write_valid = start;
  assign write_prio = cell_prio;
  assign write_next = held_cell;

  // Register the command and delay the data words to meet it at the pairs
  logic [1:0]   command_valid;
  logic [7:0]   command_row [2];
  logic [31:0]  command_entry [2];
  logic [1:0]   word_valid;
  logic [127:0] word_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= '0;
      word_valid <= '0;
    end else begin
      command_valid <= start;
      word_valid <= cell_valid & ~(cell_start & cell_close);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (start[j]) begin
        command_row[j] <= write_cell[j*8 +: 8];
        command_entry[j] <= entry[j];
      end
      if (cell_valid[j]) begin
        word_data[j] <= cell_data[j*128 +: 128];
      end
    end
  end

  // Choose each pair's next access. The row and the read mask pass from
  // pair to pair, one a cycle, behind the agent that owns them.
  logic [7:0]   pair_row [4];
  logic [3:0]   pair_mask [4];
  logic [1:0]   pair_reader [4];
  logic [7:0]   row_next [4];
  logic [3:0]   mask_next [4];
  logic [3:0]   pair_write_next;
  logic [127:0] data_next [4];
  logic [3:0]   enable_next;
  logic [1:0]   reader_next [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      int agent;

      agent = int'(owner[w]);
      if (w == 0) begin
        row_next[w] = agent < 2 ? command_row[agent % 2] : read_row[(agent % 2)*8 +: 8];
        mask_next[w] = agent < 2 ? 4'b0000 : read_mask[(agent % 2)*4 +: 4];
      end else begin
        row_next[w] = pair_row[w-1];
        mask_next[w] = pair_mask[w-1];
      end
      pair_write_next[w] = agent < 2 ? word_valid[agent % 2] : 1'b0;
      data_next[w] = word_data[agent % 2];
      reader_next[w] = '0;
      if (agent >= 2) begin
        reader_next[w][agent % 2] = mask_next[w][w];
      end
      enable_next[w] = pair_write_next[w] | mask_next[w][w];
    end
  end

  // Register the pair channels and gate enables
  logic [3:0]   pair_write;
  logic [127:0] pair_wdata [4];
  logic [1:0]   pair_select [4];
  logic [127:0] pair_rdata [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_enable <= '1;
      pair_write <= '0;
      for (int w = 0; w < 4; w++) begin
        pair_mask[w] <= '0;
        pair_reader[w] <= '0;
        pair_select[w] <= '0;
      end
    end else begin
      pair_enable <= enable_next;
      pair_write <= pair_write_next;
      for (int w = 0; w < 4; w++) begin
        pair_mask[w] <= mask_next[w];
        pair_reader[w] <= reader_next[w];
        pair_select[w] <= pair_reader[w];
      end
    end
  end

  // Reset the rows, because the pairs are clocked and selected in reset
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (!rst_n) begin
        pair_row[w] <= '0;
      end else if (enable_next[w]) begin
        pair_row[w] <= row_next[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (pair_write_next[w]) begin
        pair_wdata[w] <= data_next[w];
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_pair
    rxb_bank_pair u_pair (
      .clk   (pair_clk[w]),
      .addr  (pair_row[w]),
      .write (pair_write[w]),
      .wdata (pair_wdata[w]),
      .rdata (pair_rdata[w])
    );
  end

  // Give each reader the pair it read in the last cycle
  always_comb begin
    read_data = '0;
    for (int r = 0; r < 2; r++) begin
      for (int w = 0; w < 4; w++) begin
        if (pair_select[w][r]) begin
          read_data[r*128 +: 128] = read_data[r*128 +: 128] | pair_rdata[w];
        end
      end
    end
  end

  // Hand the link RAM to the owner of pair 0
  logic        link_enable_next;
  logic        link_write_next;
  logic [7:0]  link_row_next;
  logic        link_enable;
  logic        link_write;
  logic [7:0]  link_addr;
  logic [31:0] link_wdata;

  always_comb begin
    int agent;

    agent = int'(owner[0]);
    if (agent < 2) begin
      link_enable_next = command_valid[agent % 2];
      link_write_next = command_valid[agent % 2];
      link_row_next = command_row[agent % 2];
    end else begin
      link_enable_next = link_valid[agent % 2];
      link_write_next = 1'b0;
      link_row_next = link_row[(agent % 2)*8 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable <= 1'b0;
      link_write <= 1'b0;
    end else begin
      link_enable <= link_enable_next;
      link_write <= link_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (link_enable_next) begin
      link_addr <= link_row_next;
    end
    if (link_write_next) begin
      link_wdata <= command_entry[owner[0][0]];
    end
  end

  rxb_link_ram u_link (
    .clk    (clk),
    .enable (link_enable),
    .addr   (link_addr),
    .write  (link_write),
    .wdata  (link_wdata),
    .rdata  (link_data)
  );

  // Check that a writer always holds a cell for its next tail
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < 2; j++) begin
        if (start[j]) begin
          assert (held_valid[j]);
        end
      end
    end
  end

endmodule
