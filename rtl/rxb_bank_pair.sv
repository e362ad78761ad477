// Bank pair

module rxb_bank_pair (
  input  logic         clk,
  input  logic [7:0]   addr,
  input  logic         write,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Keep both banks selected, because the pair's clock gate passes only the
  // edges of real accesses.
  fakeram_256x64 u_low (
    .rd_out  (rdata[63:0]),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata[63:0]),
    .clk     (clk),
    .ce_in   (1'b1)
  );

  fakeram_256x64 u_high (
    .rd_out  (rdata[127:64]),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata[127:64]),
    .clk     (clk),
    .ce_in   (1'b1)
  );

endmodule
