// Word source standing in for rxb_rx_path
// The testbench fills a word FIFO on core_clk through push() and controls the
// stop answer and flushes directly.
module rxb_rx_path (input logic rx_clk, input logic rx_rst_n, input logic test_mode,
  input logic [131:0] pcs_data, input logic pcs_lock, input logic core_clk, input logic core_rst_n,
  output logic rd_valid, input logic rd_ready, output logic [127:0] rd_data, output logic rd_first,
  output logic rd_last, output logic [4:0] rd_bytes, output logic [15:0] rd_seq, output logic rd_seq_ok,
  output logic rd_crc_ok, output logic rd_len_ok, output logic rd_abort, input logic stop_req,
  output logic stopped, output logic flush_abort);

  localparam int DEPTH = 1024;
  logic [155:0] mem [DEPTH];
  int wr_ptr = 0;
  int rd_ptr = 0;
  int occupancy;
  int max_occupancy = 0;
  bit dead = 0;          // rx clock stopped: never answer the stop
  bit mid_frame = 0;     // writer is inside a frame
  int stop_seen = 0;
  logic [2:0] stop_delay = 3'b000;
  logic [155:0] w;

  assign occupancy = wr_ptr - rd_ptr;
  assign w = mem[rd_ptr % DEPTH];
  assign rd_valid = core_rst_n && occupancy > 0;
  assign {rd_data, rd_first, rd_last, rd_bytes, rd_seq, rd_seq_ok, rd_crc_ok, rd_len_ok, rd_abort} = w[154:0];

  task automatic push(input logic [127:0] data, input bit first, input bit last, input logic [4:0] bytes,
                      input logic [15:0] seq, input bit seq_ok, input bit crc_ok, input bit len_ok, input bit abort);
    mem[wr_ptr % DEPTH] = {1'b0, data, first, last, bytes, seq, seq_ok, crc_ok, len_ok, abort};
    wr_ptr = wr_ptr + 1;
    if (wr_ptr - rd_ptr > max_occupancy) max_occupancy = wr_ptr - rd_ptr;
    mid_frame = !last;
  endtask

  task automatic flush();
    rd_ptr = wr_ptr;
    mid_frame = 0;
    @(posedge core_clk);
    flush_abort <= 1'b1;
    @(posedge core_clk);
    flush_abort <= 1'b0;
  endtask

  initial flush_abort = 1'b0;
  initial stopped = 1'b0;

  always @(posedge core_clk) begin
    if (rd_valid && rd_ready) rd_ptr <= rd_ptr + 1;
    // stopped follows stop_req a few cycles late, once the FIFO is empty
    stop_delay <= {stop_delay[1:0], stop_req};
    if (stop_delay[2] && !dead && !mid_frame && occupancy == 0) stop_seen <= stop_seen + 1;
    else if (!stop_delay[2]) stop_seen <= 0;
    stopped <= stop_delay[2] && stop_seen > 3;
  end
endmodule
