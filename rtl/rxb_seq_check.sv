// Retry sequence check

module rxb_seq_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        check,
  input  logic [15:0] seq,
  input  logic        seq_ok,
  input  logic        nack_valid,
  input  logic [15:0] nack_seq,
  output logic [1:0]  frame_class,
  output logic        report
);

  localparam logic [1:0] CLASS_IN_ORDER = 2'd0;
  localparam logic [1:0] CLASS_DUPLICATE = 2'd1;
  localparam logic [1:0] CLASS_GAP = 2'd2;
  localparam logic [1:0] CLASS_FAILED = 2'd3;

  logic [15:0] expected;
  logic        synced;
  logic [15:0] reference;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        in_order;

  // A NACK in the same cycle sets the number back before the compare.
  assign reference = nack_valid ? nack_seq : expected;
  assign distance = seq - reference;
  assign in_order = seq_ok && (!synced || seq == reference);

  // classify against E
  always_comb begin
    if (!seq_ok) begin
      frame_class = CLASS_FAILED;
    end else if (in_order) begin
      frame_class = CLASS_IN_ORDER;
    end else if (distance[15]) begin
      frame_class = CLASS_DUPLICATE;
    end else begin
      frame_class = CLASS_GAP;
    end
  end

  // Before sync there is no E to NACK, so a failed check is dropped silently.
  assign report = synced || seq_ok;

  // expected number and sync
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      expected <= 16'd0;
    end else if (restart) begin
      synced <= 1'b0;
    end else if (check && in_order) begin
      synced <= 1'b1;
      expected <= seq + 16'd1;
    end else if (nack_valid) begin
      expected <= nack_seq;
    end
  end

endmodule
