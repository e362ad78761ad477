// Partition model for the top unit test
module rxb_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [131:0] pcs_data,
  input  logic         pcs_lock,
  output logic         tx_ack_valid,
  output logic         tx_ack_nack,
  output logic [15:0]  tx_ack_seq,
  output logic [7:0]   tx_xoff,
  output logic [7:0]   tx_pause,
  input  logic         cell_slot,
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
  output logic         llr_end_valid,
  output logic [15:0]  llr_end_seq,
  output logic [1:0]   llr_end_class,
  output logic         llr_end_crc_ok,
  output logic         llr_end_len_ok,
  output logic         llr_end_abort,
  input  logic         llr_ack_valid,
  input  logic         llr_ack_nack,
  input  logic [15:0]  llr_ack_seq,
  input  logic [7:0]   xoff_state,
  input  logic [2:0]   cfg_default_prio,
  input  logic         cnt_req,
  input  logic [4:0]   cnt_sel,
  output logic         cnt_valid,
  output logic [47:0]  cnt_data,
  input  logic         ctl_stop,
  output logic         ctl_stopped,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
  // Take the traffic settings from the testbench
  int port_id = 0;
  int frames_to_send = 0;
  int min_len = 64;
  int max_len = 64;
  int prio_mask = 255;
  int err_percent = 0;
  int rate = 1111;
  int seed = 1;

  // Record every frame. The first cell is -1 while unanswered, 0 when
  // refused and 1 when stored.
  localparam int NF = 8192;
  int rec_count = 0;
  int rec_seq [NF];
  int rec_len [NF];
  int rec_prio [NF];
  int rec_err [NF];
  int rec_first [NF];
  int rec_cells [NF];
  int rec_closed [NF];
  int rec_done [NF];

  // Keep the cells in order
  localparam int NC = 64;
  int c_frame [NC];
  int c_index [NC];
  int c_words [NC];
  int c_last [NC];
  int c_close [NC];
  int c_complete [NC];
  int c_answered [NC];
  int c_granted [NC];
  int c_head = 0;
  int c_tail = 0;
  int max_ready = 0;
  int overflow = 0;
  int refusals = 0;

  // Queue the requests until their answers
  int r_cell [NC];
  int r_head = 0;
  int r_tail = 0;
  int answer_wait [4];

  function automatic int byte_of(int port, int seq, int index);
    return (seq * 7 + index + port * 31) & 255;
  endfunction

  function automatic logic [127:0] word_of(int port, int seq, int w);
    logic [127:0] d;
    for (int b = 0; b < 16; b++) d[b*8 +: 8] = 8'(byte_of(port, seq, w*16 + b));
    return d;
  endfunction

  // Hold the frame in progress
  int active = 0;
  int f_id;
  int f_len;
  int f_words;
  int f_emitted;
  int f_refused;
  int f_admitted;
  int acc = 0;
  int next_seq = 100;

  // Hold the handover state
  int start_flag = 0;
  int pending_cell = -1;
  int out_cell = -1;
  int out_index = -1;
  int handed = 0;
  int nacks = 0;

  int ready_cells;

  always @(posedge core_clk) begin
    adm_req <= 1'b0;
    adm_first <= 1'b0;
    adm_close <= 1'b0;
    llr_end_valid <= 1'b0;
    cnt_valid <= cnt_req;
    cnt_data <= '0;
    ctl_stopped <= ctl_stop;
    if (!core_rst_n) begin
      cell_valid <= 1'b0;
      cell_start <= 1'b0;
      start_flag = 0;
      out_index = -1;
    end else begin
      // Take the answer to the oldest request
      if (adm_answer) begin
        int c;
        if (r_head == r_tail) begin
          $display("ERROR port %0d: answer with no request", port_id);
          $finish;
        end
        c = r_cell[r_head % NC];
        r_head++;
        c_answered[c % NC] = 1;
        c_granted[c % NC] = adm_grant;
        if (adm_grant) begin
          rec_cells[c_frame[c % NC]]++;
          if (c_index[c % NC] == 0) rec_first[c_frame[c % NC]] = 1;
        end else begin
          int fr;
          fr = c_frame[c % NC];
          refusals++;
          if (c_index[c % NC] == 0) begin
            rec_first[fr] = 0;
          end else if (rec_cells[fr] > 0) begin
            // Turn the refused cell into the closing end
            c_close[c % NC] = 1;
            c_granted[c % NC] = 1;
            c_complete[c % NC] = 1;
            c_words[c % NC] = 1;
            rec_closed[fr] = 1;
          end
          if (active && f_id == fr) f_refused = 1;
        end
      end

      // Start frames at line rate
      if (frames_to_send > 0 || active) acc += rate;
      if (!active && frames_to_send > 0 && acc >= 0) begin
        active = 1;
        frames_to_send--;
        f_id = rec_count;
        rec_count++;
        f_len = min_len + ((max_len > min_len) ? ($urandom % (max_len - min_len + 1)) : 0);
        rec_seq[f_id] = next_seq;
        next_seq++;
        rec_len[f_id] = f_len;
        begin
          int pr;
          do pr = $urandom % 8; while (((prio_mask >> pr) & 1) == 0);
          rec_prio[f_id] = pr;
        end
        rec_err[f_id] = ($urandom % 100) < err_percent;
        rec_first[f_id] = -1;
        rec_cells[f_id] = 0;
        rec_closed[f_id] = 0;
        rec_done[f_id] = 0;
        f_words = (f_len - 4 + 15) / 16;
        f_emitted = 0;
        f_refused = 0;
      end
      if (active && f_emitted < f_words &&
          (acc >= 1600 * (f_emitted + 1) || (f_emitted == f_words - 1 && acc >= (f_len - 4) * 100))) begin
        int w;
        w = f_emitted;
        f_emitted++;
        if (w % 4 == 0 && !f_refused) begin
          // Ask admission on the first word of a cell
          c_frame[c_tail % NC] = f_id;
          c_index[c_tail % NC] = w / 4;
          c_words[c_tail % NC] = 0;
          c_last[c_tail % NC] = 0;
          c_close[c_tail % NC] = 0;
          c_complete[c_tail % NC] = 0;
          c_answered[c_tail % NC] = 0;
          c_granted[c_tail % NC] = 0;
          r_cell[r_tail % NC] = c_tail;
          r_tail++;
          c_tail++;
          if (c_tail - c_head > NC - 2) begin
            $display("ERROR port %0d: cell list overflow", port_id);
            overflow = 1;
          end
          adm_req <= 1'b1;
          adm_first <= w == 0;
          adm_prio <= 3'(rec_prio[f_id]);
          adm_seq <= 16'(rec_seq[f_id]);
        end
        if (!f_refused || w % 4 != 0) begin
          // Add the word to the newest cell of the frame
          int c;
          c = c_tail - 1;
          if (c >= c_head && c_frame[c % NC] == f_id && !c_close[c % NC] && c_index[c % NC] == w / 4) begin
            c_words[c % NC]++;
            if (w % 4 == 3 || w == f_words - 1) c_complete[c % NC] = 1;
            if (w == f_words - 1) c_last[c % NC] = 1;
          end
        end
        if (w == f_words - 1) begin
          llr_end_valid <= 1'b1;
          llr_end_seq <= 16'(rec_seq[f_id]);
          llr_end_class <= 2'd0;
          llr_end_crc_ok <= !rec_err[f_id];
          llr_end_len_ok <= 1'b1;
          llr_end_abort <= 1'b0;
        end
      end
      if (active && f_emitted == f_words && acc >= (f_len + 20) * 100) begin
        acc -= (f_len + 20) * 100;
        active = 0;
        if (frames_to_send == 0) acc = 0;
      end

      // Drop refused cells at the head
      while (c_head != c_tail && c_answered[c_head % NC] && !c_granted[c_head % NC]) c_head++;

      ready_cells = 0;
      for (int k = c_head; k < c_tail; k++) begin
        if (c_complete[k % NC] && c_answered[k % NC] && c_granted[k % NC]) ready_cells++;
      end
      if (ready_cells > max_ready) max_ready = ready_cells;

      // Hand over in the slot: word w on the pins in cycle k + 2 + w
      if (start_flag) begin
        out_cell = pending_cell;
        out_index = 0;
        start_flag = 0;
      end
      if (out_index >= 0 && out_index < 4 && out_cell >= 0 &&
          out_index < c_words[out_cell % NC] && !(c_close[out_cell % NC] && out_index > 0)) begin
        int c;
        int fr;
        int w;
        c = out_cell % NC;
        fr = c_frame[c];
        w = out_index;
        cell_valid <= 1'b1;
        cell_start <= w == 0;
        cell_data <= c_close[c] ? '0 : word_of(port_id, rec_seq[fr], c_index[c] * 4 + w);
        cell_prio <= 3'(rec_prio[fr]);
        cell_last <= c_last[c];
        cell_err <= rec_err[fr];
        cell_close <= c_close[c];
        cell_bytes <= c_last[c] ? 7'((rec_len[fr] - 4) - c_index[c] * 64) : 7'd64;
        handed++;
      end else begin
        cell_valid <= 1'b0;
        cell_start <= 1'b0;
      end
      if (out_index >= 0) out_index++;
      if (out_index == 4) out_index = -1;
      if (cell_slot) begin
        pending_cell = -1;
        if (c_head != c_tail && c_complete[c_head % NC] && c_answered[c_head % NC] && c_granted[c_head % NC]) begin
          pending_cell = c_head;
          c_head++;
        end
        start_flag = 1;
      end

      // Replay from a NACKed number
      if (llr_ack_valid && llr_ack_nack) begin
        next_seq = llr_ack_seq;
        nacks++;
      end
    end
  end

  assign tx_ack_valid = llr_ack_valid;
  assign tx_ack_nack = llr_ack_nack;
  assign tx_ack_seq = llr_ack_seq;
  assign tx_xoff = xoff_state;
  assign tx_pause = '0;
  assign scan_out = scan_in;
endmodule
