// Fabric read port

module rxb_reader #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Queues (PORT, i): heads, and whether each head cell is visible
  input  logic [63:0]  heads,
  input  logic [7:0]   filled,
  output logic         head_load,
  output logic [2:0]   head_prio,
  output logic [7:0]   head_row,

  // Slot commands to the group and the data that returns
  output logic [7:0]   read_row,
  output logic [3:0]   read_mask,
  output logic         link_valid,
  output logic [7:0]   link_row,
  input  logic [127:0] read_data,
  input  logic [31:0]  link_data,

  // Cells read out, and link entries that failed parity
  output logic         free_valid,
  output logic [2:0]   free_prio,
  output logic [7:0]   free_row,
  output logic         parity_error,

  // Fabric read port
  input  logic [7:0]   fab_pri_en,
  input  logic         fab_ready,
  output logic         fab_valid,
  output logic [127:0] fab_data,
  output logic         fab_sop,
  output logic         fab_eop,
  output logic         fab_err,
  output logic [4:0]   fab_bytes,
  output logic [2:0]   fab_prio
);

  localparam int DEPTH = 8;
  localparam int CHOICES = 4;
  localparam int AGE_LIMIT = 13;

  // The reader decides two cycles before its slot reaches pair 0. Reader 0
  // of a group is agent 2 and starts its slot at t = 2, reader 1 at t = 1.
  localparam logic [1:0] DECIDE = 2'((4 - PORT % 2) % 4);

  // Count the rotation phase
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  logic decide;
  logic return_load;
  logic link_return;

  assign decide = phase == DECIDE;
  assign return_load = phase == DECIDE + 2'd2;
  assign link_return = phase == DECIDE + 2'd3;

  // Register the priority enables at the pin
  logic [7:0] pri_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pri_enable <= '0;
    end else begin
      pri_enable <= fab_pri_en;
    end
  end

  // Pick the highest enabled priority with a visible cell
  logic [7:0] candidate;
  logic [7:0] pick_select;
  logic [2:0] pick;
  logic [7:0] pick_row;

  always_comb begin
    candidate = filled & pri_enable;
    for (int i = 0; i < 8; i++) begin
      pick_select[i] = candidate[i] & ~|(candidate >> (i + 1));
    end
    pick = '0;
    pick_row = '0;
    for (int i = 0; i < 8; i++) begin
      pick = pick | (3'(i) & {3{pick_select[i]}});
      pick_row = pick_row | (heads[i*8 +: 8] & {8{pick_select[i]}});
    end
  end

  // Track the frame and the pending cell, whose entry has been read and
  // whose data waits for a later slot
  logic       in_frame;
  logic [2:0] frame_prio;
  logic       pending;
  logic       pending_first;
  logic [7:0] pending_row;
  logic [2:0] pending_prio;
  logic       pending_end;
  logic       pending_err;
  logic [6:0] pending_bytes;
  logic       entry_wait;
  logic [3:0] reserved;
  logic       out_valid;
  logic       skid_valid;

  // Count the beats and words of the pending cell
  logic       pending_close;
  logic [2:0] pending_beats;
  logic [3:0] pending_mask;
  logic [4:0] last_bytes;

  always_comb begin
    pending_close = pending_end & (pending_bytes == 7'd0);
    if (!pending_end) begin
      pending_beats = 3'd4;
    end else if (pending_close) begin
      pending_beats = 3'd1;
    end else if (pending_bytes[6]) begin
      pending_beats = 3'd4;
    end else begin
      pending_beats = {1'b0, pending_bytes[5:4]} + 3'(pending_bytes[3:0] != 4'd0);
    end
    case ({pending_close, pending_beats})
      4'b0001: pending_mask = 4'b0001;
      4'b0010: pending_mask = 4'b0011;
      4'b0011: pending_mask = 4'b0111;
      4'b0100: pending_mask = 4'b1111;
      default: pending_mask = 4'b0000;
    endcase
    if (pending_end && pending_bytes[3:0] != 4'd0) begin
      last_bytes = {1'b0, pending_bytes[3:0]};
    end else begin
      last_bytes = 5'd16;
    end
  end

  // Decide the slot: the data of the pending cell, and the next entry
  logic       room;
  logic       slot_open;
  logic       data_go;
  logic       boundary;
  logic       link_go;
  logic [2:0] link_prio;
  logic [7:0] link_next;
  logic       revoke;
  logic       restoring;
  logic [2:0] choice_count;

  always_comb begin
    room = reserved + 4'(pending_beats) <= 4'(DEPTH);
    slot_open = decide & ~revoke & ~restoring;
    data_go = slot_open & pending & room;
    boundary = ~in_frame | (pending & pending_end);
    link_prio = boundary ? pick : frame_prio;
    link_go = slot_open & (~pending | data_go) &
              (boundary ? (|candidate & (choice_count != 3'(CHOICES))) : filled[frame_prio]);
    link_next = boundary ? pick_row : heads[frame_prio*8 +: 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mask <= '0;
      link_valid <= 1'b0;
      in_frame <= 1'b0;
      pending <= 1'b0;
      entry_wait <= 1'b0;
    end else if (revoke) begin
      read_mask <= '0;
      link_valid <= 1'b0;
      in_frame <= 1'b0;
      pending <= 1'b0;
      entry_wait <= 1'b0;
    end else begin
      if (decide) begin
        read_mask <= data_go ? pending_mask : 4'b0000;
        link_valid <= link_go;
        entry_wait <= link_go;
        if (link_go) begin
          in_frame <= 1'b1;
          pending <= 1'b1;
        end else if (data_go) begin
          pending <= 1'b0;
          if (pending_end) begin
            in_frame <= 1'b0;
          end
        end
      end else if (link_return) begin
        entry_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_go) begin
      read_row <= pending_row;
    end
    if (link_go) begin
      link_row <= link_next;
      pending_row <= link_next;
      pending_prio <= link_prio;
      pending_first <= boundary;
      frame_prio <= link_prio;
    end
  end

  // Take the entry, and move the queue head to its next cell
  logic        entry_check;
  logic [31:0] entry;

  always_ff @(posedge clk) begin
    if (link_return && entry_wait) begin
      pending_end <= link_data[15];
      pending_err <= link_data[30];
      pending_bytes <= link_data[14:8];
      entry <= link_data;
    end
  end

  logic       entry_load;
  logic [2:0] restore_prio;
  logic [7:0] restore_row;

  assign entry_load = link_return & entry_wait;
  assign head_load = entry_load | restoring;
  assign head_prio = restoring ? restore_prio : pending_prio;
  assign head_row = restoring ? restore_row : link_data[23:16];

  // Check the entry's parity a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_check <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      entry_check <= entry_load;
      parity_error <= entry_check & (^entry);
    end
  end

  // Describe the beats of the slot's data read, then follow them back
  logic       describe_valid;
  logic [2:0] describe_beats;
  logic       describe_first;
  logic       describe_end;
  logic       describe_err;
  logic [4:0] describe_bytes;
  logic [2:0] describe_prio;
  logic [7:0] describe_row;
  logic       back_valid;
  logic [2:0] back_beats;
  logic       back_first;
  logic       back_end;
  logic       back_err;
  logic [4:0] back_bytes;
  logic [2:0] back_prio;
  logic [7:0] back_row;
  logic [1:0] back_index;

  always_ff @(posedge clk) begin
    if (!rst_n || revoke) begin
      describe_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      if (decide) begin
        describe_valid <= data_go;
      end
      if (return_load) begin
        back_valid <= describe_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_go) begin
      describe_beats <= pending_beats;
      describe_first <= pending_first;
      describe_end <= pending_end;
      describe_err <= pending_err;
      describe_bytes <= last_bytes;
      describe_prio <= pending_prio;
      describe_row <= pending_row;
    end
    if (return_load) begin
      back_beats <= describe_beats;
      back_first <= describe_first;
      back_end <= describe_end;
      back_err <= describe_err;
      back_bytes <= describe_bytes;
      back_prio <= describe_prio;
      back_row <= describe_row;
      back_index <= '0;
    end else begin
      back_index <= back_index + 2'd1;
    end
  end

  // Tag each returning word with its cell, which is freed once the word
  // that ends it is offered
  localparam int WIDTH = 148;

  logic             push;
  logic             push_last;
  logic [WIDTH-1:0] push_beat;

  always_comb begin
    push = back_valid & (3'(back_index) < back_beats);
    push_last = 3'(back_index) == back_beats - 3'd1;
    push_beat[127:0] = read_data;
    push_beat[128] = back_first & (back_index == 2'd0);
    push_beat[129] = back_end & push_last;
    push_beat[130] = back_end & back_err & push_last;
    push_beat[135:131] = (back_end & push_last) ? back_bytes : 5'd16;
    push_beat[138:136] = back_prio;
    push_beat[146:139] = back_row;
    push_beat[147] = push_last;
  end

  // Queue the beats. A slot reads only when every beat in flight has a
  // place. The pointers are one-hot, so that the read side is one AND-OR level.
  logic [WIDTH-1:0] fifo [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       fifo_count;
  logic             pop;
  logic [WIDTH-1:0] fifo_head;
  logic             commit;
  logic             next_first;

  // Hold a first beat that follows another first beat for a cycle, until
  // the earlier choice has left the list
  logic wait_first;

  assign wait_first = commit & next_first;
  assign pop = (fifo_count != 4'd0) & ~skid_valid & ~wait_first;

  always_ff @(posedge clk) begin
    if (!rst_n || revoke) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      fifo_count <= '0;
      reserved <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
      reserved <= reserved + (data_go ? 4'(pending_beats) : 4'd0) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && write_select[e]) begin
        fifo[e] <= push_beat;
      end
    end
  end

  always_comb begin
    fifo_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      fifo_head = fifo_head | (fifo[e] & {WIDTH{read_select[e]}});
    end
  end

  // Drive the fabric from an output register with a skid register behind
  // it. Only these two and the flag of a fresh load see the fabric's ready,
  // and everything upstream works from the registered skid state.
  logic [WIDTH-1:0] next_beat;
  logic [WIDTH-1:0] skid_beat;
  logic [WIDTH-1:0] out_beat;
  logic             out_free;
  logic             offer;
  logic             load;

  assign out_free = ~out_valid | fab_ready;
  assign next_beat = skid_valid ? skid_beat : fifo_head;
  assign next_first = skid_valid ? skid_beat[128] : (fifo_count != 4'd0) & fifo_head[128];
  assign offer = (skid_valid | pop) & ~revoke & ~wait_first;
  assign load = out_free & offer;

  // Write the skid flag as logic, not as an enable, since a clock gate's
  // enable would have to settle before the gate's earlier clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~revoke & (~out_free | wait_first) & (pop | skid_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= offer;
    end
  end

  // Clear the tags in reset and whenever no beat loads, so that the control
  // outputs stay known while the FIFO holds nothing written. The register
  // loads whenever it is free, to keep the enable off the late ready path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat[WIDTH-1:128] <= '0;
    end else if (out_free) begin
      out_beat[WIDTH-1:128] <= offer ? next_beat[WIDTH-1:128] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat[127:0] <= next_beat[127:0];
    end
  end

  // Load the skid register whenever it is empty, so that its enable does
  // not wait for ready
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat <= fifo_head;
    end
  end

  assign fab_valid = out_valid;
  assign fab_data = out_beat[127:0];
  assign fab_sop = out_beat[128];
  assign fab_eop = out_beat[129];
  assign fab_err = out_beat[130];
  assign fab_bytes = out_beat[135:131];
  assign fab_prio = out_beat[138:136];

  // Free each cell once the beat that ends it is offered, from the output
  // register, which keeps the fabric's ready off the free. A cell of a frame
  // that is chosen again stays in its queue until then.
  logic fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      fresh <= load;
      free_valid <= fresh & out_beat[147];
    end
  end

  always_ff @(posedge clk) begin
    free_prio <= out_beat[138:136];
    free_row <= out_beat[146:139];
  end

  // Keep each chosen frame open until its first beat is offered: its
  // priority, its first row and the cycles since the choice, oldest first.
  // A frame whose first beat waits longer than AGE_LIMIT cycles is checked
  // again against pri_en and the queues, so that a fabric stall never
  // starts a frame on an old choice.
  logic [2:0] choice_prio [CHOICES];
  logic [7:0] choice_row [CHOICES];
  logic [4:0] choice_age [CHOICES];
  logic [7:0] later_prios;
  logic [7:0] above;
  logic       choice_stale;

  // Take a choice off the list in the cycle after its first beat loads,
  // which keeps the fabric's ready off the list
  assign commit = fresh & out_beat[128];

  always_comb begin
    later_prios = '0;
    for (int c = 1; c < CHOICES; c++) begin
      if (3'(c) < choice_count) begin
        later_prios[choice_prio[c]] = 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      above[i] = 3'(i) > choice_prio[0];
    end
    choice_stale = ~pri_enable[choice_prio[0]] | |(pri_enable & (filled | later_prios) & above);
    revoke = next_first & ~restoring & ~commit & (choice_age[0] > 5'(AGE_LIMIT)) & choice_stale;
  end

  // Push at the choice and pop at the first beat's offer. On a revoke,
  // drop every beat from that frame on and give each open frame's queue its
  // first row back, newest first, so that a queue that two open frames share
  // ends at the older one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_count <= '0;
      restoring <= 1'b0;
    end else if (revoke) begin
      restoring <= 1'b1;
    end else if (restoring) begin
      choice_count <= choice_count - 3'd1;
      restoring <= choice_count != 3'd1;
    end else begin
      choice_count <= choice_count + 3'(link_go & boundary) - 3'(commit);
    end
  end

  always_comb begin
    restore_prio = choice_prio[0];
    restore_row = choice_row[0];
    for (int c = 1; c < CHOICES; c++) begin
      if (3'(c) == choice_count - 3'd1) begin
        restore_prio = choice_prio[c];
        restore_row = choice_row[c];
      end
    end
  end

  // Age every entry each cycle. The ages are one vector with no enable,
  // since an array written entry by entry gave clock gates whose enable
  // was tied high, which pass no edge in the flow's timer.
  logic [4:0] age_next [CHOICES];

  always_comb begin
    for (int c = 0; c < CHOICES; c++) begin
      logic [2:0] source;
      logic [4:0] age;

      source = 3'(c) + 3'(commit);
      age = (commit && c < CHOICES - 1) ? choice_age[(c + 1) % CHOICES] : choice_age[c];
      if (link_go && boundary && source == choice_count) begin
        age_next[c] = '0;
      end else begin
        age_next[c] = age + 5'(age != 5'd31);
      end
    end
  end

  logic [CHOICES*5-1:0] ages;

  always_ff @(posedge clk) begin
    ages <= {age_next[3], age_next[2], age_next[1], age_next[0]};
  end

  always_comb begin
    for (int c = 0; c < CHOICES; c++) begin
      choice_age[c] = ages[c*5 +: 5];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHOICES; c++) begin
      logic [2:0] source;

      source = 3'(c) + 3'(commit);
      if (link_go && boundary && source == choice_count) begin
        choice_prio[c] <= link_prio;
        choice_row[c] <= link_next;
      end else if (commit && c < CHOICES - 1) begin
        choice_prio[c] <= choice_prio[c+1];
        choice_row[c] <= choice_row[c+1];
      end
    end
  end

  // Catch a first beat without an open choice
  always_ff @(posedge clk) begin
    if (rst_n && next_first && !restoring) begin
      assert (choice_count != 3'd0);
    end
  end

endmodule
