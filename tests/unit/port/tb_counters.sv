// Counter unit test

module tb_counters;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        count_good = 1'b0;
  logic        count_errored = 1'b0;
  logic        count_dropped = 1'b0;
  logic [2:0]  count_prio = 3'd0;
  logic [13:0] count_length = 14'd0;
  logic        read_req = 1'b0;
  logic [4:0]  read_sel = 5'd0;
  logic        read_enable = 1'b1;
  logic        read_valid;
  logic [47:0] read_data;
  int          errors = 0;
  longint      model [8][4];

  rxb_counters dut (.*);

  always #5 clk = !clk;

  // one event a cycle, updating the model alongside
  task automatic event_once(input int kind, input int prio, input int bytes);
    @(negedge clk);
    count_good = kind == 0;
    count_errored = kind == 1;
    count_dropped = kind == 2;
    count_prio = prio[2:0];
    count_length = bytes[13:0];
    if (kind == 0) begin
      model[prio][0]++;
      model[prio][1] += bytes;
    end else if (kind == 1) begin
      model[prio][2]++;
    end else begin
      model[prio][3]++;
    end
  endtask

  task automatic idle_bus();
    @(negedge clk);
    count_good = 1'b0;
    count_errored = 1'b0;
    count_dropped = 1'b0;
  endtask

  // Read and compare. The partition's pin register adds the second cycle.
  task automatic read_check(input int prio, input int k);
    @(negedge clk);
    read_req = 1'b1;
    read_sel = {prio[2:0], k[1:0]};
    @(negedge clk);
    read_req = 1'b0;
    if (read_valid !== 1'b1 || read_data !== model[prio][k][47:0]) begin
      $display("FAIL prio %0d counter %0d: valid %0d data %0d, expected %0d", prio, k, read_valid, read_data, model[prio][k]);
      errors++;
    end
  endtask

  initial begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        model[p][k] = 0;
      end
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    $display("mixed events on every priority");
    for (int i = 0; i < 400; i++) begin
      event_once($urandom_range(0, 2), $urandom_range(0, 7), $urandom_range(60, 9216));
    end
    idle_bus();
    idle_bus();
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        read_check(p, k);
      end
    end

    $display("carry out of the low 16 bits of every counter of priority 5");
    for (int i = 0; i < 3 * 66000; i++) begin
      event_once(i % 3, 5, 9216);
    end
    idle_bus();
    idle_bus();
    for (int k = 0; k < 4; k++) begin
      read_check(5, k);
    end

    $display("no answer while reads are disabled");
    read_enable = 1'b0;
    @(negedge clk);
    read_req = 1'b1;
    @(negedge clk);
    read_req = 1'b0;
    @(negedge clk);
    if (read_valid !== 1'b0) begin
      $display("FAIL answer while disabled");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_counters");
    end else begin
      $display("FAIL tb_counters: %0d errors", errors);
    end
    $finish;
  end

endmodule
