// SRAM models for four-state simulation

// The read word is unknown after an access with an unknown enable, write
// enable or address, and such a write spoils the whole array, so that a
// reset fault in the memory control shows up at the outputs. The word read
// holds while the SRAM is not enabled.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [63:0] mem [256];

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (int word = 0; word < 256; word++) mem[word] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [31:0] mem [256];

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (int word = 0; word < 256; word++) mem[word] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule
