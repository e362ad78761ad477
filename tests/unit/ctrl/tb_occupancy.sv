// Occupancy engine testbench

module tb_occupancy;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   adm_req = '0;
  logic [3:0]   adm_first = '0;
  logic [3:0]   adm_close = '0;
  logic [11:0]  adm_prio = '0;
  logic [63:0]  adm_seq = '0;
  logic [3:0]   end_valid = '0;
  logic [63:0]  end_seq = '0;
  logic [7:0]   end_class = '0;
  logic [3:0]   end_crc_ok = '0;
  logic [3:0]   end_len_ok = '0;
  logic [3:0]   end_abort = '0;
  logic [3:0]   free_valid = '0;
  logic [11:0]  free_prio = '0;
  logic [3:0]   port_start = '0;
  logic [8:0]   xoff_threshold = 9'd48;
  logic [8:0]   xon_threshold = 9'd32;
  logic [3:0]   adm_answer;
  logic [3:0]   adm_grant;
  logic [3:0]   ack_valid;
  logic [3:0]   ack_nack;
  logic [63:0]  ack_seq;
  logic [31:0]  xoff;
  logic [287:0] queue_cells;
  logic [17:0]  group_cells;
  logic [3:0]   retry_synced;
  logic [3:0]   retry_waiting;
  logic [63:0]  retry_expected;

  rxb_occupancy dut (.*);

  always #1 clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Drive one engine cycle
  task automatic idle_inputs();
    adm_req = '0;
    adm_first = '0;
    adm_close = '0;
    end_valid = '0;
    free_valid = '0;
    port_start = '0;
  endtask

  task automatic tick();
    @(posedge clk);
    #0.5;
    idle_inputs();
  endtask

  task automatic request(input int p, input bit first, input bit close, input int prio, input int seq);
    adm_req[p] = 1'b1;
    adm_first[p] = first;
    adm_close[p] = close;
    adm_prio[p*3 +: 3] = 3'(prio);
    adm_seq[p*16 +: 16] = 16'(seq);
  endtask

  task automatic frame_end(input int p, input int seq, input int frame_class, input bit crc_ok, input bit abort);
    end_valid[p] = 1'b1;
    end_seq[p*16 +: 16] = 16'(seq);
    end_class[p*2 +: 2] = 2'(frame_class);
    end_crc_ok[p] = crc_ok;
    end_len_ok[p] = 1'b1;
    end_abort[p] = abort;
  endtask

  task automatic free_cell(input int p, input int prio);
    free_valid[p] = 1'b1;
    free_prio[p*3 +: 3] = 3'(prio);
  endtask

  function automatic int count_of(input int p, input int prio);
    return int'(queue_cells[(p*8 + prio)*9 +: 9]);
  endfunction

  function automatic int group_of(input int g);
    return int'(group_cells[g*9 +: 9]);
  endfunction

  // Expect one retry message on a port
  task automatic expect_message(input int p, input bit nack, input int seq, input string what);
    check(ack_valid[p] === 1'b1 && ack_nack[p] === nack && ack_seq[p*16 +: 16] === 16'(seq),
          $sformatf("%s: valid %b nack %b seq %0d", what, ack_valid[p], ack_nack[p], ack_seq[p*16 +: 16]));
  endtask

  task automatic expect_silence(input int p, input string what);
    check(ack_valid[p] === 1'b0, $sformatf("%s: unexpected message", what));
  endtask

  task automatic expect_answer(input int p, input bit grant, input string what);
    check(adm_answer[p] === 1'b1 && adm_grant[p] === grant,
          $sformatf("%s: answer %b grant %b", what, adm_answer[p], adm_grant[p]));
  endtask

  // Reference model for the random run
  int model_cells [4][8];
  int model_used [2];
  bit model_stored [4];
  bit model_refused [4];

  task automatic reset_dut();
    idle_inputs();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  // Fill a group to a given count from one port, one frame at a time
  task automatic fill(input int p, input int prio, input int cells);
    for (int n = 0; n < cells; n++) begin
      request(p, 1'b1, 1'b0, prio, 0);
      tick();
    end
    tick();
  endtask

  task automatic drain(input int p, input int prio, input int cells);
    for (int n = 0; n < cells; n++) begin
      free_cell(p, prio);
      tick();
    end
    tick();
  endtask

  initial begin
    reset_dut();

    $display("occupancy: reset values");
    tick();
    check(group_cells === '0 && queue_cells === '0 && xoff === '0, "counts clear after reset");
    check(ack_valid === '0 && adm_answer === '0, "outputs idle after reset");
    check(retry_synced === '0 && retry_waiting === '0, "retry state clear after reset");

    $display("occupancy: admission and free");
    request(0, 1'b1, 1'b0, 3, 7);
    tick();
    expect_answer(0, 1'b1, "first cell granted");
    check(group_of(0) == 1, "group count at once");
    tick();
    check(count_of(0, 3) == 1 && group_of(0) == 1, "one cell counted a cycle later");
    free_cell(0, 3);
    request(0, 1'b0, 1'b0, 3, 7);
    tick();
    expect_answer(0, 1'b1, "second cell granted");
    tick();
    check(count_of(0, 3) == 1 && group_of(0) == 1, "allocation and free of one count cancel");
    free_cell(0, 3);
    tick();
    tick();
    check(count_of(0, 3) == 0 && group_of(0) == 0, "count back to zero");

    $display("occupancy: two ports of a group in one cycle");
    request(0, 1'b1, 1'b0, 1, 0);
    request(1, 1'b1, 1'b0, 2, 0);
    request(2, 1'b1, 1'b0, 5, 0);
    tick();
    expect_answer(0, 1'b1, "port 0 granted");
    expect_answer(1, 1'b1, "port 1 granted");
    expect_answer(2, 1'b1, "port 2 granted");
    check(group_of(0) == 2 && group_of(1) == 1, "group counts take two allocations");
    free_cell(0, 1);
    free_cell(1, 2);
    tick();
    check(group_of(0) == 0, "group count takes two frees");
    free_cell(2, 5);
    tick();

    $display("occupancy: limit and lower port priority");
    fill(0, 0, 232);
    check(group_of(0) == 232, "group filled to 232");
    request(0, 1'b1, 1'b0, 0, 0);
    request(1, 1'b1, 1'b0, 0, 0);
    tick();
    expect_answer(0, 1'b1, "two left: port 0 granted");
    expect_answer(1, 1'b1, "two left: port 1 granted");
    check(group_of(0) == 234, "group at the limit");
    free_cell(1, 0);
    tick();
    check(group_of(0) == 233, "one left");
    request(0, 1'b1, 1'b0, 0, 0);
    request(1, 1'b1, 1'b0, 0, 0);
    tick();
    expect_answer(0, 1'b1, "one left: port 0 granted");
    expect_answer(1, 1'b0, "one left: port 1 refused");
    check(group_of(0) == 234, "limit not passed by admission");
    free_cell(0, 0);
    tick();
    request(1, 1'b1, 1'b0, 0, 0);
    tick();
    expect_answer(1, 1'b1, "one left, port 1 alone: granted");

    $display("occupancy: closing ends above the limit");
    request(0, 1'b0, 1'b0, 4, 0);
    tick();
    expect_answer(0, 1'b0, "port 0 mid cell refused at the limit");
    tick();
    check(count_of(0, 4) == 1 && group_of(0) == 235, "closing end counted at the refusal");
    request(0, 1'b0, 1'b0, 4, 0);
    tick();
    expect_answer(0, 1'b0, "later cell of the refused frame refused");
    check(group_of(0) == 235, "no second closing end");
    request(1, 1'b1, 1'b0, 6, 0);
    tick();
    request(1, 1'b0, 1'b0, 6, 0);
    tick();
    expect_answer(1, 1'b0, "port 1 mid cell refused");
    check(group_of(0) == 235, "frame refused at its first cell has no closing end");
    request(1, 1'b0, 1'b1, 6, 0);
    tick();
    expect_answer(1, 1'b1, "closing request granted above the limit");
    tick();
    check(group_of(0) == 236 && count_of(1, 6) == 1, "closing request counted");
    drain(0, 0, 233);
    drain(1, 0, 1);
    free_cell(0, 4);
    free_cell(1, 6);
    tick();
    tick();
    check(group_of(0) == 0 && queue_cells === '0, "group drained");

    $display("occupancy: XOFF and XON");
    fill(2, 7, 47);
    check(xoff[2*8 + 7] === 1'b0, "below threshold");
    request(2, 1'b0, 1'b0, 7, 0);
    tick();
    check(xoff[2*8 + 7] === 1'b0, "XOFF not yet one cycle after the allocation");
    tick();
    check(count_of(2, 7) == 48, "count reached threshold");
    check(xoff[2*8 + 7] === 1'b1 && xoff[2*8 + 6] === 1'b0, "XOFF raised with the count");
    drain(2, 7, 15);
    check(xoff[2*8 + 7] === 1'b1, "XOFF held above XON");
    drain(2, 7, 1);
    tick();
    check(xoff[2*8 + 7] === 1'b0, "XOFF falls at XON");
    drain(2, 7, 32);

    $display("occupancy: retry messages");
    frame_end(3, 200, 2, 1'b1, 1'b0);
    tick();
    expect_silence(3, "gap while unsynced");
    frame_end(3, 100, 0, 1'b1, 1'b0);
    tick();
    expect_message(3, 1'b0, 100, "first in-order end syncs");
    tick();
    check(retry_synced[3] && !retry_waiting[3] && retry_expected[48 +: 16] == 16'd101, "synced with E = 101");
    request(3, 1'b1, 1'b0, 0, 101);
    frame_end(3, 101, 0, 1'b1, 1'b0);
    tick();
    expect_message(3, 1'b0, 101, "one-cell frame ACKed");
    free_cell(3, 0);
    frame_end(3, 100, 1, 1'b1, 1'b0);
    tick();
    expect_message(3, 1'b0, 101, "duplicate ACKs E - 1");
    frame_end(3, 100, 1, 1'b0, 1'b0);
    tick();
    expect_silence(3, "duplicate with FCS error");
    frame_end(3, 102, 0, 1'b1, 1'b0);
    tick();
    expect_message(3, 1'b0, 102, "in-order good end");
    request(3, 1'b1, 1'b0, 0, 103);
    tick();
    expect_answer(3, 1'b1, "next frame's first cell");
    frame_end(3, 103, 0, 1'b0, 1'b0);
    tick();
    expect_message(3, 1'b1, 103, "FCS error NACKs s");
    check(retry_waiting[3] && retry_expected[48 +: 16] == 16'd103, "waiting for 103");
    frame_end(3, 104, 0, 1'b1, 1'b0);
    tick();
    expect_silence(3, "other in-order frame while waiting");
    frame_end(3, 90, 1, 1'b1, 1'b0);
    tick();
    expect_message(3, 1'b0, 102, "duplicate while waiting ACKs N - 1");
    frame_end(3, 110, 2, 1'b1, 1'b0);
    tick();
    expect_silence(3, "gap while waiting");
    request(3, 1'b1, 1'b0, 0, 105);
    tick();
    expect_answer(3, 1'b0, "first cell of another frame refused while waiting");
    request(3, 1'b1, 1'b0, 0, 103);
    tick();
    expect_answer(3, 1'b1, "first cell of N admitted");
    frame_end(3, 103, 0, 1'b1, 1'b1);
    tick();
    expect_message(3, 1'b1, 103, "abort of N NACKs N again");
    request(3, 1'b1, 1'b0, 0, 103);
    tick();
    request(3, 1'b0, 1'b0, 0, 103);
    frame_end(3, 103, 0, 1'b1, 1'b0);
    tick();
    expect_message(3, 1'b0, 103, "N ACKed");
    tick();
    check(!retry_waiting[3] && retry_expected[48 +: 16] == 16'd104, "waiting left, E = 104");
    frame_end(3, 200, 3, 1'b1, 1'b0);
    tick();
    expect_message(3, 1'b1, 104, "failed sequence check NACKs E");
    port_start[3] = 1'b1;
    tick();
    check(!retry_synced[3] && !retry_waiting[3], "port start clears synced and waiting");
    drain(3, 0, 4);
    check(group_of(1) == 0, "group 1 drained");

    $display("occupancy: refusal in the cycle of the end");
    fill(0, 0, 234);
    frame_end(0, 50, 0, 1'b1, 1'b0);
    tick();
    expect_message(0, 1'b0, 50, "sync port 0");
    request(0, 1'b1, 1'b0, 2, 51);
    frame_end(0, 51, 0, 1'b1, 1'b0);
    tick();
    expect_answer(0, 1'b0, "first cell refused at the limit");
    expect_message(0, 1'b1, 51, "refused frame NACKed in the same cycle");
    drain(0, 0, 234);

    $display("occupancy: stale frame after a NACK");
    request(1, 1'b1, 1'b0, 5, 10);
    frame_end(1, 10, 0, 1'b1, 1'b0);
    tick();
    expect_message(1, 1'b0, 10, "one-cell frame syncs port 1");
    request(1, 1'b1, 1'b0, 5, 11);
    tick();
    expect_answer(1, 1'b1, "frame 11 starts");
    frame_end(1, 11, 0, 1'b1, 1'b0);
    tick();
    request(1, 1'b1, 1'b0, 5, 12);
    tick();
    frame_end(1, 11, 2, 1'b1, 1'b0);
    tick();
    expect_message(1, 1'b1, 12, "gap NACKs E = 12");
    request(1, 1'b0, 1'b0, 5, 12);
    tick();
    expect_answer(1, 1'b0, "mid cell of a frame begun before the NACK refused");
    tick();
    check(count_of(1, 5) == 4, "closing end counted for the stale frame");
    frame_end(1, 12, 0, 1'b1, 1'b0);
    tick();
    expect_message(1, 1'b1, 12, "frame 12 with a refused cell NACKed");
    drain(1, 5, 4);

    $display("occupancy: random traffic against the model");
    reset_dut();
    tick();
    for (int p = 0; p < 4; p++) begin
      model_stored[p] = 1'b0;
      model_refused[p] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        model_cells[p][i] = count_of(p, i);
      end
    end
    for (int g = 0; g < 2; g++) begin
      model_used[g] = group_of(g);
    end
    for (int cycle = 0; cycle < 20000; cycle++) begin
      int model_seen [4][8];
      bit want [4];
      bit first [4];
      bit close [4];
      int prio [4];
      bit do_free [4];
      int free_p [4];
      bit grant [4];
      bit counted [4];

      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 8; i++) begin
          model_seen[p][i] = model_cells[p][i];
        end
      end
      for (int p = 0; p < 4; p++) begin
        int roll;
        roll = $urandom_range(0, 99);
        want[p] = roll < 60;
        first[p] = $urandom_range(0, 3) == 0;
        close[p] = !first[p] && $urandom_range(0, 30) == 0;
        prio[p] = $urandom_range(0, 7);
        do_free[p] = 1'b0;
        free_p[p] = 0;
        if ($urandom_range(0, 99) < 55) begin
          for (int tries = 0; tries < 8; tries++) begin
            int candidate;
            candidate = $urandom_range(0, 7);
            if (!do_free[p] && model_cells[p][candidate] > 0) begin
              do_free[p] = 1'b1;
              free_p[p] = candidate;
            end
          end
        end
        if (want[p]) begin
          request(p, first[p], close[p], prio[p], 0);
        end
        if (do_free[p]) begin
          free_cell(p, free_p[p]);
        end
      end

      // Predict the answers
      for (int g = 0; g < 2; g++) begin
        int room;
        room = 234 - model_used[g];
        for (int k = 0; k < 2; k++) begin
          int p;
          p = 2*g + k;
          grant[p] = 1'b0;
          counted[p] = 1'b0;
          if (want[p] && close[p]) begin
            grant[p] = 1'b1;
            counted[p] = 1'b1;
          end else if (want[p]) begin
            if ((first[p] || !model_refused[p]) && room > 0) begin
              grant[p] = 1'b1;
              counted[p] = 1'b1;
              room--;
            end else if (!first[p] && model_stored[p] && !model_refused[p]) begin
              counted[p] = 1'b1;
            end
          end
        end
      end

      tick();

      for (int p = 0; p < 4; p++) begin
        if (want[p]) begin
          check(adm_answer[p] === 1'b1 && adm_grant[p] === grant[p],
                $sformatf("random cycle %0d port %0d: grant %b expected %b", cycle, p, adm_grant[p], grant[p]));
          if (!close[p]) begin
            if (first[p]) begin
              model_stored[p] = grant[p];
              model_refused[p] = !grant[p];
            end else begin
              model_stored[p] = model_stored[p] | grant[p];
              model_refused[p] = model_refused[p] | !grant[p];
            end
          end
          if (counted[p]) begin
            model_cells[p][prio[p]]++;
            model_used[p/2]++;
          end
        end else begin
          check(adm_answer[p] === 1'b0, "no answer without a request");
        end
        if (do_free[p]) begin
          model_cells[p][free_p[p]]--;
          model_used[p/2]--;
        end
      end
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 8; i++) begin
          if (count_of(p, i) != model_seen[p][i]) begin
            check(1'b0, $sformatf("random cycle %0d: count %0d.%0d is %0d, model %0d", cycle, p, i, count_of(p, i), model_seen[p][i]));
          end
        end
      end
      for (int g = 0; g < 2; g++) begin
        check(group_of(g) == model_used[g], $sformatf("random cycle %0d: group %0d is %0d, model %0d", cycle, g, group_of(g), model_used[g]));
      end
      if (errors > 20) begin
        break;
      end
    end

    $display("occupancy: %0d checks", checks);
    if (errors == 0) begin
      $display("PASS tb_occupancy");
    end else begin
      $display("FAIL tb_occupancy: %0d errors", errors);
    end
    $finish;
  end

endmodule
