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

  // Hold-off after a core reset or a port start. It must outlast the link's
  // round trip, so that no frame sent before the partner saw the old state's
  // last message can load E. 1,024 cycles leave about 870 ns for the link.
  localparam int HOLD_OFF_CYCLES = 1024;
  localparam int HOLD_BITS = $clog2(HOLD_OFF_CYCLES);
  localparam logic [HOLD_BITS-1:0] HOLD_LAST = HOLD_BITS'(HOLD_OFF_CYCLES - 1);

  logic [15:0] expected;
  logic        synced;
  logic [15:0] reference;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        in_order;
  logic        hold;
  logic [HOLD_BITS-1:0] hold_count;
  logic        open;

  // A NACK in the same cycle sets the number back before the compare.
  assign reference = nack_valid ? nack_seq : expected;
  assign distance = seq - reference;
  assign open = !hold && !restart;
  assign in_order = open && seq_ok && (!synced || seq == reference);

  // classify against E; in the hold-off every data frame is dropped
  always_comb begin
    if (!seq_ok || !open) begin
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
  // The hold-off reports nothing.
  assign report = open && (synced || seq_ok);

  // hold-off counter, started by a core reset or a port start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
      hold_count <= '0;
    end else if (restart) begin
      hold <= 1'b1;
      hold_count <= '0;
    end else if (hold) begin
      hold_count <= hold_count + 1'b1;
      if (hold_count == HOLD_LAST) begin
        hold <= 1'b0;
      end
    end
  end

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
