// Occupancy engine

module rxb_occupancy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   adm_req,
  input  logic [3:0]   adm_first,
  input  logic [3:0]   adm_close,
  input  logic [11:0]  adm_prio,
  input  logic [63:0]  adm_seq,
  input  logic [3:0]   end_valid,
  input  logic [63:0]  end_seq,
  input  logic [7:0]   end_class,
  input  logic [3:0]   end_crc_ok,
  // Length plays no part in the retry messages
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   end_len_ok,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   end_abort,
  input  logic [3:0]   free_valid,
  input  logic [11:0]  free_prio,
  input  logic [3:0]   port_start,
  input  logic [8:0]   xoff_threshold,
  input  logic [8:0]   xon_threshold,
  output logic [3:0]   adm_answer,
  output logic [3:0]   adm_grant,
  output logic [3:0]   ack_valid,
  output logic [3:0]   ack_nack,
  output logic [63:0]  ack_seq,
  output logic [31:0]  xoff,
  output logic [287:0] queue_cells,
  output logic [17:0]  group_cells,
  output logic [3:0]   retry_synced,
  output logic [3:0]   retry_waiting,
  output logic [63:0]  retry_expected
);

  localparam logic [8:0] ADMIT_LIMIT = 9'd234;

  localparam logic [1:0] CLASS_IN_ORDER = 2'd0;
  localparam logic [1:0] CLASS_DUPLICATE = 2'd1;

  // Frame state per port
  logic [3:0] frame_stored;
  logic [3:0] frame_refused;
  logic [3:0] frame_current;

  // Retry state per port
  logic [3:0]  synced;
  logic [3:0]  waiting;
  logic [15:0] expected [4];
  logic [3:0]  expected_step;

  // Cell counts
  logic [8:0] cells [32];
  logic [8:0] used [2];

  // Decode requests
  logic [3:0] request;
  logic [3:0] cell_request;
  logic [3:0] first_request;
  logic [3:0] blocked;
  logic [3:0] needs_room;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      request[p] = adm_req[p] | adm_close[p];
      cell_request[p] = request[p] & ~adm_close[p];
      first_request[p] = cell_request[p] & adm_first[p];
      if (adm_first[p]) begin
        blocked[p] = synced[p] & (adm_seq[p*16 +: 16] != expected[p] + 16'(expected_step[p]));
      end else begin
        blocked[p] = frame_refused[p] | (waiting[p] & ~frame_current[p]);
      end
      needs_room[p] = cell_request[p] & ~blocked[p];
    end
  end

  // Admit against the group limit
  logic [1:0] room_one;
  logic [1:0] room_two;
  logic [3:0] granted;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      room_one[g] = used[g] < ADMIT_LIMIT;
      room_two[g] = used[g] < ADMIT_LIMIT - 9'd1;
      granted[2*g] = needs_room[2*g] & room_one[g];
      granted[2*g+1] = needs_room[2*g+1] & (granted[2*g] ? room_two[g] : room_one[g]);
    end
  end

  // Count closing ends
  // A refused cell of a frame that already stored cells is charged its
  // closing end now, because the partition will not ask for it. Such a cell
  // allocates whether it is granted or not, which keeps the grant out of
  // most of the allocation term.
  logic [3:0] refused;
  logic [3:0] allocate_always;
  logic [3:0] allocate;
  logic [3:0] frame_refused_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      refused[p] = cell_request[p] & ~granted[p];
      allocate_always[p] = adm_close[p] | (cell_request[p] & ~adm_first[p] & frame_stored[p] & ~frame_refused[p]);
      allocate[p] = allocate_always[p] | granted[p];
      if (first_request[p]) begin
        frame_refused_next[p] = refused[p];
      end else begin
        frame_refused_next[p] = frame_refused[p] | refused[p];
      end
    end
  end

  // Decide retry messages
  // After an ACK the expected number is held as s plus a pending step, which
  // is folded in on the next cycle. This keeps the increment off the grant
  // path. The step is always zero while waiting.
  logic [3:0]  message_valid;
  logic [3:0]  message_nack;
  logic [15:0] message_seq [4];
  logic [3:0]  synced_next;
  logic [3:0]  waiting_next;
  logic [15:0] expected_next [4];
  logic [3:0]  expected_step_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [15:0] seq;
      logic [1:0]  frame_class;
      logic        fcs_good;
      logic        frame_good;
      logic        answered;
      logic [15:0] expected_now;

      expected_now = expected[p] + 16'(expected_step[p]);
      seq = end_seq[p*16 +: 16];
      frame_class = end_class[p*2 +: 2];
      fcs_good = end_crc_ok[p] & ~end_abort[p];
      frame_good = fcs_good & ~frame_refused_next[p];

      // Take an in-order frame only at the engine's own expected number.
      // The partition's copy can stand behind it after a rewind that crossed
      // a frame already passed, and the replay would then be stored twice.
      answered = ~synced[p] | (seq == expected_now);

      message_valid[p] = 1'b0;
      message_nack[p] = 1'b0;
      message_seq[p] = seq;
      synced_next[p] = synced[p];
      waiting_next[p] = waiting[p];
      expected_next[p] = expected_now;
      expected_step_next[p] = 1'b0;

      if (end_valid[p]) begin
        if (frame_class == CLASS_IN_ORDER) begin
          if (answered) begin
            message_valid[p] = 1'b1;
            message_nack[p] = ~frame_good;
            synced_next[p] = 1'b1;
            waiting_next[p] = ~frame_good;
            expected_next[p] = seq;
            expected_step_next[p] = frame_good;
          end
        end else if (synced[p]) begin
          if (frame_class == CLASS_DUPLICATE) begin
            message_valid[p] = fcs_good;
            message_seq[p] = expected_now - 16'd1;
          end else if (!waiting[p]) begin
            message_valid[p] = 1'b1;
            message_nack[p] = 1'b1;
            message_seq[p] = expected_now;
            waiting_next[p] = 1'b1;
          end
        end
      end

      if (port_start[p]) begin
        synced_next[p] = 1'b0;
        waiting_next[p] = 1'b0;
      end
    end
  end

  // Update frame and retry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_stored <= '0;
      frame_refused <= '0;
      frame_current <= '0;
      synced <= '0;
      waiting <= '0;
      expected_step <= '0;
      for (int p = 0; p < 4; p++) begin
        expected[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (first_request[p]) begin
          frame_stored[p] <= granted[p];
          frame_current[p] <= ~blocked[p];
        end else begin
          frame_stored[p] <= frame_stored[p] | granted[p];
        end

        // A NACK rewinds the partition, so the frame now in progress is stale
        if (message_valid[p] && message_nack[p]) begin
          frame_current[p] <= 1'b0;
        end

        frame_refused[p] <= frame_refused_next[p];
        synced[p] <= synced_next[p];
        waiting[p] <= waiting_next[p];
        expected[p] <= expected_next[p];
        expected_step[p] <= expected_step_next[p];
      end
    end
  end

  // Register answers and messages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_answer <= '0;
      adm_grant <= '0;
      ack_valid <= '0;
      ack_nack <= '0;
      ack_seq <= '0;
    end else begin
      adm_answer <= request;
      adm_grant <= adm_close | granted;
      ack_valid <= message_valid;
      ack_nack <= message_nack;
      for (int p = 0; p < 4; p++) begin
        ack_seq[p*16 +: 16] <= message_seq[p];
      end
    end
  end

  // Toggle masks for a step of one
  // Counts move by toggling the bits below the first zero (up) or the first
  // one (down). The masks depend on the registers alone and the late
  // admission result only selects one. Written as adders, the steps are
  // merged by resource sharing into one adder behind the select.
  function automatic logic [8:0] up_mask(input logic [8:0] value);
    up_mask[0] = 1'b1;
    for (int i = 1; i < 9; i++) begin
      up_mask[i] = up_mask[i-1] & value[i-1];
    end
  endfunction

  function automatic logic [8:0] down_mask(input logic [8:0] value);
    down_mask[0] = 1'b1;
    for (int i = 1; i < 9; i++) begin
      down_mask[i] = down_mask[i-1] & ~value[i-1];
    end
  endfunction

  // Count cells per port and priority
  // The allocations and frees of a cycle are applied one cycle later, and
  // XOFF is judged on the count being written, so the allocation still
  // reaches xoff two cycles after it is made.
  logic [3:0]  allocated;
  logic [11:0] allocated_prio;
  logic [3:0]  freed;
  logic [11:0] freed_prio;
  logic [8:0]  cells_next [32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      freed <= '0;
    end else begin
      allocated <= allocate;
      freed <= free_valid;
    end
    allocated_prio <= adm_prio;
    freed_prio <= free_prio;
  end

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      logic increment;
      logic decrement;

      increment = allocated[q/8] & (allocated_prio[(q/8)*3 +: 3] == 3'(q % 8));
      decrement = freed[q/8] & (freed_prio[(q/8)*3 +: 3] == 3'(q % 8));
      cells_next[q] = cells[q];
      if (increment && !decrement) begin
        cells_next[q] = cells[q] + 9'd1;
      end else if (decrement && !increment) begin
        cells_next[q] = cells[q] - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 32; q++) begin
        cells[q] <= '0;
      end
    end else begin
      for (int q = 0; q < 32; q++) begin
        cells[q] <= cells_next[q];
      end
    end
  end

  // Count cells per group
  // The sums for zero, one and two allocations are formed from the register
  // and the frees, and the allocations pick one last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used[0] <= '0;
      used[1] <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        logic [8:0] up_one;
        logic [8:0] down_one;
        logic [8:0] up_two;
        logic [8:0] down_two;
        logic [8:0] next_none;
        logic [8:0] next_one;
        logic [8:0] next_two;

        up_one = used[g] ^ up_mask(used[g]);
        down_one = used[g] ^ down_mask(used[g]);
        up_two = {used[g][8:1] ^ 8'(up_mask({1'b0, used[g][8:1]})), used[g][0]};
        down_two = {used[g][8:1] ^ 8'(down_mask({1'b0, used[g][8:1]})), used[g][0]};
        case ({free_valid[2*g+1], free_valid[2*g]})
          2'b00: begin
            next_none = used[g];
            next_one = up_one;
            next_two = up_two;
          end
          2'b11: begin
            next_none = down_two;
            next_one = down_one;
            next_two = used[g];
          end
          default: begin
            next_none = down_one;
            next_one = used[g];
            next_two = up_one;
          end
        endcase
        case ({allocate[2*g+1], allocate[2*g]})
          2'b00: used[g] <= next_none;
          2'b11: used[g] <= next_two;
          default: used[g] <= next_one;
        endcase
      end
    end
  end

  // Track XOFF with hysteresis
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xoff <= '0;
    end else begin
      for (int q = 0; q < 32; q++) begin
        if (cells_next[q] >= xoff_threshold) begin
          xoff[q] <= 1'b1;
        end else if (cells_next[q] <= xon_threshold) begin
          xoff[q] <= 1'b0;
        end
      end
    end
  end

  // Drive status
  always_comb begin
    for (int q = 0; q < 32; q++) begin
      queue_cells[q*9 +: 9] = cells[q];
    end
    group_cells = {used[1], used[0]};
    retry_synced = synced;
    retry_waiting = waiting;
    for (int p = 0; p < 4; p++) begin
      retry_expected[p*16 +: 16] = expected[p];
    end
  end

endmodule
