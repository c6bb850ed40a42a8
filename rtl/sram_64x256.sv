// sram_64x256: 64 words of 512 bits in 2 x fakeram7_64x256
module sram_64x256 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  fakeram7_64x256 u_macro_lo (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[255:0]),
    .rd_out  (rdata[255:0])
  );

  fakeram7_64x256 u_macro_hi (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[511:256]),
    .rd_out  (rdata[511:256])
  );

endmodule
