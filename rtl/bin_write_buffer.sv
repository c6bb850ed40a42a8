// Two-entry bin write buffer with a registered ready towards the fine stage
module bin_write_buffer
  import line_coverage_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [TILE_BITS-1:0] in_bin,
  input  bin_entry_t in_entry,
  output logic in_ready,
  output logic out_valid,
  output logic [TILES-1:0] out_select,
  output bin_entry_t out_entry,
  input  logic out_take,
  output logic busy
);

  logic skid_valid;
  logic [TILE_BITS-1:0] skid_bin;
  bin_entry_t skid_entry;

  // Occupancy
  logic push;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic out_valid_next;
  logic skid_valid_next;

  assign push = in_valid & in_ready;
  assign head_free = ~out_valid | out_take;
  assign head_load = head_free & (skid_valid | in_valid);
  assign skid_load = push & (skid_valid | ~head_free);
  assign out_valid_next = head_free ? (skid_valid | push) : 1'b1;
  assign skid_valid_next = head_free ? (skid_valid & push) : (skid_valid | push);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= ~(out_valid_next & skid_valid_next);
    end
  end

  // Head and skid data
  logic head_clk;
  logic skid_clk;

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load | rst),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load | rst),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  // The head keeps its bin one-hot, so each bin sees its own write early
  always_ff @(posedge head_clk) begin
    out_select <= TILES'(1) << (skid_valid ? skid_bin : in_bin);
    out_entry <= skid_valid ? skid_entry : in_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid_bin <= in_bin;
    skid_entry <= in_entry;
  end

  assign busy = out_valid | skid_valid;

endmodule
