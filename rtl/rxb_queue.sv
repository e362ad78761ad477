// Queue heads and tails

module rxb_queue (
  input  logic         clk,
  input  logic         rst_n,

  // Writers, one a port: look up the tail of queue (port, prio) and move it
  input  logic [3:0]   write_valid,
  input  logic [11:0]  write_prio,
  input  logic [31:0]  write_next,
  output logic [31:0]  write_cell,

  // Readers, one a port: the head of queue (port, prio) moves to the next cell
  input  logic [3:0]   head_load,
  input  logic [11:0]  head_prio,
  input  logic [31:0]  head_row,

  // Queue (p, i) at [(p*8+i)*8 +: 8], rows only because the group follows
  // the port, and whether the head cell is visible at [p*8+i]
  output logic [255:0] heads,
  output logic [31:0]  filled
);

  logic [7:0] tail [32];
  logic [7:0] head [32];

  // Move the tails and heads
  logic [7:0] tail_next [32];
  logic [7:0] head_next [32];

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      int p;
      logic [2:0] i;

      p = q / 8;
      i = 3'(q % 8);
      tail_next[q] = (write_valid[p] && write_prio[p*3 +: 3] == i) ? write_next[p*8 +: 8] : tail[q];
      head_next[q] = (head_load[p] && head_prio[p*3 +: 3] == i) ? head_row[p*8 +: 8] : head[q];
    end
  end

  // Register the queues, and whether each holds a visible cell, so that the
  // reader's slot decision starts from flip-flops. A reader sees a new cell
  // one cycle after the writer's command, and its first access to it comes
  // after the writer's access of the same pair and of the link RAM.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 32; q++) begin
        tail[q] <= 8'(q % 16);
        head[q] <= 8'(q % 16);
        filled[q] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < 32; q++) begin
        tail[q] <= tail_next[q];
        head[q] <= head_next[q];
        filled[q] <= head_next[q] != tail_next[q];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_cell[p*8 +: 8] = tail[p*8 + int'(write_prio[p*3 +: 3])];
    end
    for (int q = 0; q < 32; q++) begin
      heads[q*8 +: 8] = head[q];
    end
  end

endmodule
