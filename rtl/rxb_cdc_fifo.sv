// Receive FIFO into core_clk

module rxb_cdc_fifo (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic         wr_first,
  input  logic         wr_last,
  input  logic [4:0]   wr_bytes,
  input  logic [15:0]  wr_seq,
  input  logic         wr_seq_ok,
  input  logic         wr_crc_ok,
  input  logic         wr_len_ok,
  input  logic         wr_abort,
  output logic         wr_flush,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic         rd_first,
  output logic         rd_last,
  output logic [4:0]   rd_bytes,
  output logic [15:0]  rd_seq,
  output logic         rd_seq_ok,
  output logic         rd_crc_ok,
  output logic         rd_len_ok,
  output logic         rd_abort,
  input  logic         stop_req,
  output logic         stopped,
  output logic         flush_abort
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

  entry_t entries [16];

  // rx_clk side
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] read_gray_rx;
  logic       flush_req_rx;
  logic       flush_need;
  logic       flush_ack;
  logic       full;
  logic       discard;
  logic       marker_due;
  logic       write_word;
  logic       write_marker;
  logic       drop_frame;
  logic       drop_tail;
  logic [4:0] write_bin_next;
  entry_t     write_entry;

  // core_clk side
  typedef enum logic [1:0] {
    READ_RUN,
    READ_FLUSH,
    READ_RELEASE
  } read_state_t;

  read_state_t read_state;
  logic        flush_req;
  logic [4:0]  read_bin;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_core;
  logic        flush_ack_core;
  logic        flush_need_core;
  logic        empty;
  logic        load;
  logic        start_flush;
  logic [4:0]  read_bin_next;
  entry_t      read_entry;

  // Cross the pointers and the flush handshake
  rxb_sync #(.WIDTH(5)) u_read_gray_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  rxb_sync #(.WIDTH(1)) u_flush_req_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (flush_req),
    .q     (flush_req_rx)
  );

  rxb_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  rxb_sync #(.WIDTH(2)) u_flush_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({flush_need, flush_ack}),
    .q     ({flush_need_core, flush_ack_core})
  );

  // Answer the core side's flush request
  // An rx reset holds flush_need until the core side has asked, so that both sides flush.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      flush_need <= 1'b1;
      flush_ack <= 1'b0;
      wr_flush <= 1'b1;
    end else begin
      if (flush_req_rx) begin
        flush_need <= 1'b0;
      end
      flush_ack <= flush_req_rx;
      wr_flush <= flush_req_rx || flush_need;
    end
  end

  // Drop words that find the FIFO full
  assign full = write_gray == {~read_gray_rx[4:3], read_gray_rx[2:0]};

  always_comb begin
    write_word = 1'b0;
    write_marker = 1'b0;
    drop_frame = 1'b0;
    drop_tail = 1'b0;
    if (!wr_flush) begin
      if (marker_due) begin
        write_marker = !full;
        drop_frame = wr_valid && wr_first;
      end else if (wr_valid && wr_first) begin
        write_word = !full;
        drop_frame = full;
      end else if (wr_valid && !discard) begin
        write_word = !full;
        drop_tail = full;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || wr_flush) begin
      discard <= 1'b0;
      marker_due <= 1'b0;
    end else begin
      if (drop_frame || drop_tail) begin
        discard <= 1'b1;
      end else if (wr_valid && wr_first) begin
        discard <= 1'b0;
      end
      if (drop_tail) begin
        marker_due <= 1'b1;
      end else if (write_marker) begin
        marker_due <= 1'b0;
      end
    end
  end

  // Write the entry and advance the pointer
  always_comb begin
    write_entry.data = wr_data;
    write_entry.first = wr_first;
    write_entry.last = wr_last;
    write_entry.bytes = wr_bytes;
    write_entry.seq = wr_seq;
    write_entry.seq_ok = wr_seq_ok;
    write_entry.crc_ok = wr_crc_ok;
    write_entry.len_ok = wr_len_ok;
    write_entry.aborted = wr_abort;
    if (write_marker) begin
      write_entry.first = 1'b0;
      write_entry.last = 1'b1;
      write_entry.bytes = 5'd0;
      write_entry.crc_ok = 1'b0;
      write_entry.len_ok = 1'b0;
      write_entry.aborted = 1'b1;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_word || write_marker) begin
      entries[write_bin[3:0]] <= write_entry;
    end
  end

  assign write_bin_next = write_bin + 5'd1;

  // The pointer moves only by one Gray step, or to zero while the rx side
  // sees the core side's flush request, when the core side reads nothing.
  // An rx reset holds it, so that the core side, which may still read until
  // it sees flush_need, never sees a pointer that jumps.
  always_ff @(posedge rx_clk) begin
    if (rx_rst_n && flush_req_rx) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else if (rx_rst_n && (write_word || write_marker)) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Flush on stop or on the rx side's reset, and hold until the rx side answers
  // The core side never leaves the flush on its own, even after stop_req falls, because the rx write
  // pointer is not known to be zero until the rx side has answered.
  assign start_flush = read_state == READ_RUN && (stop_req || flush_need_core);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_state <= READ_FLUSH;
      flush_req <= 1'b1;
      flush_abort <= 1'b0;
      stopped <= 1'b0;
    end else begin
      case (read_state)
        READ_RUN: begin
          if (start_flush) begin
            read_state <= READ_FLUSH;
            flush_req <= 1'b1;
          end
        end
        READ_FLUSH: begin
          if (flush_ack_core && !stop_req) begin
            read_state <= READ_RELEASE;
            flush_req <= 1'b0;
          end
        end
        default: begin
          if (!flush_ack_core) begin
            read_state <= READ_RUN;
          end
        end
      endcase
      flush_abort <= start_flush;
      stopped <= read_state == READ_FLUSH && stop_req && (flush_ack_core || stopped);
    end
  end

  // Read into the output register
  assign empty = read_gray == write_gray_core;
  assign load = read_state == READ_RUN && !start_flush && !empty && (!rd_valid || rd_ready);
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || read_state != READ_RUN || start_flush) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
      rd_valid <= 1'b0;
    end else begin
      if (load) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
      rd_valid <= load || (rd_valid && !rd_ready);
    end
  end

  assign read_entry = entries[read_bin[3:0]];

  always_ff @(posedge core_clk) begin
    if (load) begin
      rd_data <= read_entry.data;
      rd_first <= read_entry.first;
      rd_last <= read_entry.last;
      rd_bytes <= read_entry.bytes;
      rd_seq <= read_entry.seq;
      rd_seq_ok <= read_entry.seq_ok;
      rd_crc_ok <= read_entry.crc_ok;
      rd_len_ok <= read_entry.len_ok;
      rd_abort <= read_entry.aborted;
    end
  end

endmodule
