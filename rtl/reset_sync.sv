// Reset synchroniser for one clock domain. Both edges of the reset input are
// synchronised, so the handshake outputs drop at a clock edge (rst_hs) one
// cycle before the logic behind them enters reset (rst). In test mode the
// domain is held out of reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_hs,
  output logic rst
);

  logic reset_sync_q;
  logic reset_delayed;

  sync_cell u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (reset_sync_q)
  );

  always_ff @(posedge clk) begin
    reset_delayed <= reset_sync_q;
  end

  assign rst_hs = reset_sync_q & ~test_mode;
  assign rst = reset_delayed & ~test_mode;

endmodule
