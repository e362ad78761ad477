// Cell stage

module rxb_cell_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [127:0] rd_data,
  input  logic         rd_first,
  input  logic         rd_last,
  input  logic [4:0]   rd_bytes,
  input  logic [15:0]  rd_seq,
  input  logic         rd_crc_ok,
  input  logic         rd_len_ok,
  input  logic         rd_abort,
  input  logic         flush_abort,
  output logic         frame_take,

  input  logic         first_control,
  input  logic [2:0]   first_prio,
  input  logic [1:0]   first_class,
  input  logic         first_report,

  input  logic         cut,
  output logic         idle,

  input  logic         slot,
  output logic         cell_valid,
  output logic [127:0] cell_data,
  output logic         cell_start,
  output logic [2:0]   cell_prio,
  output logic         cell_last,
  output logic         cell_err,
  output logic         cell_close,
  output logic [6:0]   cell_bytes,

  output logic         adm_req,
  output logic         adm_first,
  output logic         adm_close,
  output logic [2:0]   adm_prio,
  output logic [15:0]  adm_seq,
  input  logic         adm_answer,
  input  logic         adm_grant,

  output logic         end_valid,
  output logic [15:0]  end_seq,
  output logic [1:0]   end_class,
  output logic         end_crc_ok,
  output logic         end_len_ok,
  output logic         end_abort,

  output logic         count_good,
  output logic         count_errored,
  output logic         count_dropped,
  output logic [2:0]   count_prio,
  output logic [13:0]  count_length
);

  localparam logic [1:0] FRAME_CONTROL = 2'd0;
  localparam logic [1:0] FRAME_STORE = 2'd1;
  localparam logic [1:0] FRAME_DROP = 2'd2;

  localparam logic [1:0] RECORD_DATA = 2'd0;
  localparam logic [1:0] RECORD_CLOSE = 2'd1;
  localparam logic [1:0] RECORD_COUNT = 2'd2;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [4:0]   bytes;
    logic         crc_ok;
    logic         len_ok;
    logic         aborted;
    logic         drop;
    logic [1:0]   frame_class;
    logic         report;
    logic [2:0]   prio;
    logic [15:0]  seq;
  } item_t;

  // intake
  logic         take;
  logic         open;
  logic [1:0]   open_kind;
  logic [1:0]   open_class;
  logic         open_report;
  logic [2:0]   open_prio;
  logic [15:0]  open_seq;
  logic [1:0]   first_kind;
  logic [1:0]   word_kind;
  logic         push_word;
  logic         queue_room;
  logic         inject;
  logic         push;
  logic         flush_pending;
  logic         flush_pending_next;
  item_t        incoming;

  // word queue
  item_t        head;
  item_t        spare;
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;
  logic         head_valid;
  logic         pop;

  // writer
  logic         refused;
  logic         first_cell;
  logic [1:0]   word;
  logic [6:0]   cell_sum;
  logic [13:0]  length;
  logic         has_record;
  logic         tail_live;
  logic [1:0]   tail;
  logic         entry;
  logic         is_drop;
  logic         is_marker;
  logic         is_data;
  logic         frame_refused;
  logic         frame_first_cell;
  logic [1:0]   frame_word;
  logic [6:0]   cell_base;
  logic [13:0]  frame_length;
  logic         frame_has_record;
  logic         frame_tail_live;
  logic         need_cell;
  logic         need_close;
  logic         need_count;
  logic         need_record;
  logic         record_room;
  logic         entry_room;
  logic         new_entry;
  logic         write_entry;
  logic         end_error;
  logic [6:0]   cell_sum_next;
  logic [13:0]  length_next;
  logic         cell_done;
  logic         update_tail;
  logic         request;
  logic         report_end;
  logic [127:0] buffer [8];

  // records, one for each cell, closing end or counted drop
  logic [3:0]        rec_valid;
  logic [3:0][1:0]   rec_kind;
  logic [3:0]        rec_entry;
  logic [3:0]        rec_has_entry;
  logic [3:0]        rec_first;
  logic [3:0]        rec_current;
  logic [3:0][2:0]   rec_prio;
  logic [3:0]        rec_complete;
  logic [3:0]        rec_last;
  logic [3:0]        rec_err;
  logic [3:0][6:0]   rec_bytes;
  logic [3:0][13:0]  rec_length;
  logic [3:0]        rec_answered;
  logic [3:0]        rec_granted;
  logic [3:0]        rec_discard;
  logic [1:0]        rec_head;
  logic [1:0]        rec_tail;
  logic [1:0]        owned;

  // outstanding requests
  logic [3:0][1:0]   pending;
  logic [1:0]        pending_head;
  logic [1:0]        pending_tail;
  logic [1:0]        answer_record;
  logic              answer_refused;
  logic              answer_data;
  logic              answer_discard;
  logic              answer_grant;
  logic              answer_close;
  logic              refuse_current;

  // handover
  logic [1:0]   hd;
  logic         head_record;
  logic         ready_data;
  logic         ready_close;
  logic         block_tail;
  logic         start;
  logic         drop_now;
  logic         rec_pop;
  logic         send_active;
  logic [1:0]   send_word;
  logic         send_entry;
  logic [3:0]   send_mask;
  logic [3:0]   start_mask;
  logic         read_entry;
  logic [1:0]   read_word;
  logic         start_close;

  // ---------------------------------------------------------------------
  // Intake
  // ---------------------------------------------------------------------

  assign take = rd_valid && rd_ready;
  assign frame_take = take && (rd_first || open);

  // choose what to keep of the frame
  always_comb begin
    if (first_control) begin
      first_kind = FRAME_CONTROL;
    end else if (first_class == 2'd0) begin
      first_kind = FRAME_STORE;
    end else begin
      first_kind = FRAME_DROP;
    end
  end

  assign word_kind = rd_first ? first_kind : open_kind;
  assign push_word = frame_take && (word_kind == FRAME_STORE || (word_kind == FRAME_DROP && rd_last));

  // Close an open frame on a flush or a cut. The marker goes in only in a
  // cycle without a FIFO word, so it follows every word already taken.
  assign queue_room = queue_count != 2'd2 || pop;
  assign inject = (flush_pending || cut) && open && !take && queue_room;
  assign push = push_word || (inject && open_kind != FRAME_CONTROL);

  assign flush_pending_next = flush_abort || (flush_pending && open && !inject);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush_pending_next;
    end
  end

  // follow frames as they are read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_kind <= FRAME_CONTROL;
      open_class <= 2'd0;
      open_report <= 1'b0;
      open_prio <= 3'd0;
      open_seq <= 16'd0;
    end else if (frame_take) begin
      open <= !rd_last;
      if (rd_first) begin
        open_kind <= first_kind;
        open_class <= first_class;
        open_report <= first_report;
        open_prio <= first_prio;
        open_seq <= rd_seq;
      end
    end else if (inject) begin
      open <= 1'b0;
    end
  end

  // build the queue item, a FIFO word or an abort marker
  always_comb begin
    incoming.data = rd_data;
    incoming.first = take && rd_first;
    incoming.last = !take || rd_last;
    incoming.bytes = take ? rd_bytes : 5'd0;
    incoming.crc_ok = take && rd_crc_ok;
    incoming.len_ok = take && rd_len_ok;
    incoming.aborted = !take || rd_abort;
    incoming.drop = (take ? word_kind : open_kind) == FRAME_DROP;
    if (take && rd_first) begin
      incoming.frame_class = first_class;
      incoming.report = first_report;
      incoming.prio = first_prio;
      incoming.seq = rd_seq;
    end else begin
      incoming.frame_class = open_class;
      incoming.report = open_report;
      incoming.prio = open_prio;
      incoming.seq = open_seq;
    end
  end

  // ---------------------------------------------------------------------
  // Word queue
  // ---------------------------------------------------------------------

  assign head_valid = queue_count != 2'd0;
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && queue_count == 2'd2) begin
      head <= spare;
    end else if (push && (queue_count == 2'd0 || pop)) begin
      head <= incoming;
    end
    if (push && (queue_count == 2'd2 || (queue_count == 2'd1 && !pop))) begin
      spare <= incoming;
    end
  end

  // Ready is a flop, so it promises room for one more word next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= queue_count_next != 2'd2 && !cut && !flush_pending_next;
    end
  end

  // ---------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------

  // decode the head item
  assign is_drop = head.drop;
  assign is_marker = !head.drop && head.bytes == 5'd0;
  assign is_data = !head.drop && head.bytes != 5'd0;
  assign end_error = !head.crc_ok || !head.len_ok || head.aborted;

  // frame state as the head item sees it
  assign frame_refused = !head.first && refused;
  assign frame_first_cell = head.first || first_cell;
  assign frame_word = head.first ? 2'd0 : word;
  assign frame_length = head.first ? 14'd4 : length;
  assign frame_has_record = !head.first && has_record;
  assign frame_tail_live = !head.first && tail_live && !refused;
  assign cell_base = frame_word == 2'd0 ? 7'd0 : cell_sum;
  assign cell_sum_next = cell_base + {2'd0, head.bytes};
  assign length_next = frame_length + {9'd0, head.bytes};

  // what the item needs
  assign need_cell = is_data && !frame_refused && frame_word == 2'd0;
  assign need_close = is_marker && !frame_refused && frame_word == 2'd0 && !frame_tail_live && frame_has_record;
  assign need_count = is_drop || (is_marker && !frame_has_record);
  assign need_record = need_cell || need_close || need_count;

  assign record_room = !rec_valid[rec_tail];
  assign entry_room = !(owned[0] && owned[1]);
  assign new_entry = owned[0];

  assign pop = head_valid && (!need_record || record_room) && (!need_cell || entry_room);
  assign request = pop && (need_cell || need_close);
  assign report_end = pop && head.last && head.report;

  // An end marker on a complete cell that is still held marks that cell.
  assign update_tail = pop && !frame_refused && !need_record && (is_data || is_marker);
  assign write_entry = need_cell ? new_entry : entry;
  assign cell_done = is_marker || head.last || frame_word == 2'd3;

  // store the word
  always_ff @(posedge clk) begin
    if (pop && is_data && !frame_refused) begin
      buffer[{write_entry, frame_word}] <= head.data;
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
      first_cell <= 1'b1;
      word <= 2'd0;
      cell_sum <= 7'd0;
      length <= 14'd0;
      has_record <= 1'b0;
      entry <= 1'b0;
      tail <= 2'd0;
    end else begin
      if (pop && head.first) begin
        refused <= 1'b0;
      end else if (refuse_current) begin
        refused <= 1'b1;
      end
      if (pop) begin
        first_cell <= frame_first_cell && !need_cell;
        has_record <= frame_has_record || need_cell || need_close;
        length <= length_next;
        if (is_data && !frame_refused) begin
          word <= cell_done ? 2'd0 : frame_word + 2'd1;
          cell_sum <= cell_sum_next;
        end else begin
          word <= 2'd0;
        end
        if (need_cell) begin
          entry <= new_entry;
          tail <= rec_tail;
        end
      end
    end
  end

  // The tail cell stays live until its handover starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_live <= 1'b0;
    end else if (pop && need_cell) begin
      tail_live <= 1'b1;
    end else if (pop && head.first) begin
      tail_live <= 1'b0;
    end else if (start && hd == tail) begin
      tail_live <= 1'b0;
    end
  end

  // admission request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_req <= 1'b0;
      adm_first <= 1'b0;
      adm_close <= 1'b0;
      adm_prio <= 3'd0;
      adm_seq <= 16'd0;
    end else begin
      adm_req <= request;
      adm_first <= request && need_cell && frame_first_cell;
      adm_close <= request && need_close;
      if (request) begin
        adm_prio <= head.prio;
        adm_seq <= head.seq;
      end
    end
  end

  // frame end report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_seq <= 16'd0;
      end_class <= 2'd0;
      end_crc_ok <= 1'b0;
      end_len_ok <= 1'b0;
      end_abort <= 1'b0;
    end else begin
      end_valid <= report_end;
      if (report_end) begin
        end_seq <= head.seq;
        end_class <= head.frame_class;
        end_crc_ok <= head.crc_ok;
        end_len_ok <= head.len_ok;
        end_abort <= head.aborted;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Records and answers
  // ---------------------------------------------------------------------

  // buffer entries held by records
  always_comb begin
    owned = 2'b00;
    for (int r = 0; r < 4; r++) begin
      if (rec_valid[r] && rec_has_entry[r]) begin
        owned[rec_entry[r]] = 1'b1;
      end
    end
  end

  // Answers come in request order. After a refusal the rest of that frame is
  // discarded whatever its answers say, and a refused later cell becomes the
  // frame's closing end in place.
  assign answer_record = pending[pending_head];
  assign answer_data = rec_kind[answer_record] == RECORD_DATA;
  assign answer_discard = answer_data && !rec_first[answer_record] && answer_refused;
  assign answer_grant = answer_data && adm_grant && !answer_discard;
  assign answer_close = answer_data && !adm_grant && !rec_first[answer_record] && !answer_refused;
  assign refuse_current = adm_answer && answer_data && !adm_grant && !answer_discard && rec_current[answer_record];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_refused <= 1'b0;
    end else if (adm_answer && answer_data) begin
      if (rec_first[answer_record]) begin
        answer_refused <= !adm_grant;
      end else if (!adm_grant) begin
        answer_refused <= 1'b1;
      end
    end
  end

  // request order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pending_head <= 2'd0;
      pending_tail <= 2'd0;
    end else begin
      if (request) begin
        pending[pending_tail] <= rec_tail;
        pending_tail <= pending_tail + 2'd1;
      end
      if (adm_answer) begin
        pending_head <= pending_head + 2'd1;
      end
    end
  end

  // record pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_head <= 2'd0;
      rec_tail <= 2'd0;
    end else begin
      if (pop && need_record) begin
        rec_tail <= rec_tail + 2'd1;
      end
      if (rec_pop) begin
        rec_head <= rec_head + 2'd1;
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_record
    logic create;
    logic modify;
    logic respond;

    assign create = pop && need_record && rec_tail == r;
    assign modify = update_tail && tail == r;
    assign respond = adm_answer && answer_record == r;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_valid[r] <= 1'b0;
        rec_current[r] <= 1'b0;
        rec_answered[r] <= 1'b0;
      end else begin
        if (create) begin
          rec_valid[r] <= 1'b1;
        end else if (rec_pop && hd == r) begin
          rec_valid[r] <= 1'b0;
        end
        if (create) begin
          rec_current[r] <= 1'b1;
        end else if (pop && head.first) begin
          rec_current[r] <= 1'b0;
        end
        if (create) begin
          rec_answered[r] <= need_count;
        end else if (respond) begin
          rec_answered[r] <= 1'b1;
        end
      end
    end

    // fields from the writer
    always_ff @(posedge clk) begin
      if (create) begin
        rec_entry[r] <= new_entry;
        rec_first[r] <= need_cell && frame_first_cell;
        rec_prio[r] <= head.prio;
        rec_bytes[r] <= need_cell ? {2'd0, head.bytes} : 7'd0;
        rec_length[r] <= length_next;
        rec_complete[r] <= !need_cell || head.last;
        rec_last[r] <= !need_cell || head.last;
        rec_err[r] <= !need_cell || (head.last && end_error);
      end else if (modify) begin
        if (is_data) begin
          rec_bytes[r] <= cell_sum_next;
        end
        rec_length[r] <= length_next;
        rec_complete[r] <= cell_done;
        rec_last[r] <= head.last;
        rec_err[r] <= head.last && end_error;
      end
    end

    // fields from the answer
    always_ff @(posedge clk) begin
      if (create) begin
        rec_kind[r] <= need_cell ? RECORD_DATA : (need_close ? RECORD_CLOSE : RECORD_COUNT);
        rec_has_entry[r] <= need_cell;
        rec_granted[r] <= 1'b0;
        rec_discard[r] <= 1'b0;
      end else if (respond && answer_data) begin
        if (answer_close) begin
          rec_kind[r] <= RECORD_CLOSE;
        end
        rec_has_entry[r] <= answer_grant;
        rec_granted[r] <= answer_grant;
        rec_discard[r] <= answer_discard;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Handover
  // ---------------------------------------------------------------------

  assign hd = rec_head;
  assign head_record = rec_valid[hd];
  assign ready_data = rec_kind[hd] == RECORD_DATA && rec_answered[hd] && rec_granted[hd] && rec_complete[hd];
  assign ready_close = rec_kind[hd] == RECORD_CLOSE && rec_answered[hd];

  // Hold the tail cell back for one slot while an end marker waits to mark it.
  assign block_tail = head_valid && is_marker && !head.first && tail_live && hd == tail;

  assign start = slot && head_record && (ready_data || ready_close) && !block_tail;
  assign drop_now = head_record && (rec_kind[hd] == RECORD_COUNT || (rec_kind[hd] == RECORD_DATA && rec_answered[hd] && !rec_granted[hd]));
  assign rec_pop = start || drop_now;
  assign start_close = rec_kind[hd] == RECORD_CLOSE;

  // count the frame once, when its deciding record leaves
  assign count_good = rec_pop && ready_data && rec_last[hd] && !rec_err[hd];
  assign count_errored = rec_pop && (ready_close || (ready_data && rec_last[hd] && rec_err[hd]));
  assign count_dropped = rec_pop && (rec_kind[hd] == RECORD_COUNT || (rec_kind[hd] == RECORD_DATA && !rec_granted[hd] && !rec_discard[hd]));
  assign count_prio = rec_prio[hd];
  assign count_length = rec_length[hd];

  // words present in the cell
  assign start_mask[0] = 1'b1;
  assign start_mask[1] = !start_close && rec_bytes[hd] > 7'd16;
  assign start_mask[2] = !start_close && rec_bytes[hd] > 7'd32;
  assign start_mask[3] = !start_close && rec_bytes[hd] > 7'd48;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_word <= 2'd0;
      send_entry <= 1'b0;
      send_mask <= 4'd0;
    end else if (start) begin
      send_active <= 1'b1;
      send_word <= 2'd1;
      send_entry <= rec_entry[hd];
      send_mask <= start_mask;
    end else if (send_active) begin
      send_active <= send_word != 2'd3;
      send_word <= send_word + 2'd1;
    end
  end

  assign read_entry = send_active ? send_entry : rec_entry[hd];
  assign read_word = send_active ? send_word : 2'd0;

  // drive the cell pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_start <= 1'b0;
      cell_data <= 128'd0;
      cell_prio <= 3'd0;
      cell_last <= 1'b0;
      cell_err <= 1'b0;
      cell_close <= 1'b0;
      cell_bytes <= 7'd0;
    end else begin
      cell_valid <= start || (send_active && send_mask[send_word]);
      cell_start <= start;
      if (start || send_active) begin
        cell_data <= buffer[{read_entry, read_word}];
      end
      if (start) begin
        cell_prio <= rec_prio[hd];
        cell_last <= start_close || rec_last[hd];
        cell_err <= start_close || rec_err[hd];
        cell_close <= start_close;
        cell_bytes <= start_close ? 7'd0 : rec_bytes[hd];
      end
    end
  end

  assign idle = queue_count == 2'd0 && !open && rec_valid == 4'd0 && !send_active && !flush_pending;

endmodule
