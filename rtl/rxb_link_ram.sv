// Link RAM

module rxb_link_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  fakeram7_256x32 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
