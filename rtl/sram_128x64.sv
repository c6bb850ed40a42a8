// sram_128x64: 128 words of 128 bits in 2 x fakeram7_128x64
module sram_128x64 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram7_128x64 u_macro_lo (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  fakeram7_128x64 u_macro_hi (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
