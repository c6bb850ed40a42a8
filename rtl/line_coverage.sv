// Line coverage unit: wide-line coverage of a 4x4-tile window into sixteen bin queues
module line_coverage
  import line_coverage_pkg::*;
(
  // Clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // Line input
  input  logic line_valid,
  input  logic [127:0] line_data,
  output logic line_ready,

  // Coverage read
  input  logic cov_req_valid,
  input  logic [3:0] cov_req_bin,
  output logic cov_req_ready,
  output logic cov_valid,
  output logic [127:0] cov_data,
  input  logic cov_ready,

  // Register port and sideband
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic irq,
  output logic idle,

  // Test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic rst;
  logic rst_hs;
  logic reg_rst;
  logic reg_rst_hs;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_hs    (rst_hs),
    .rst       (rst)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_hs    (reg_rst_hs),
    .rst       (reg_rst)
  );

  // Store phase: setup writes when 0, the fine stage reads when 1
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end
    else begin
      phase <= ~phase;
    end
  end

  // Registers
  logic [1:0] samples_cfg;
  logic [ORIGIN_BITS-1:0] origin_x;
  logic [ORIGIN_BITS-1:0] origin_y;
  logic core_req;
  logic core_write;
  logic [7:0] core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;
  logic core_irq;
  logic core_idle;

  // Pipeline
  logic ingress_valid;
  logic [127:0] ingress_data;
  logic ingress_ready;
  logic ingress_busy;

  logic setup_valid;
  logic [SLOT_BITS-1:0] setup_slot;
  line_record_t setup_record;
  logic setup_ready;
  logic setup_accept;
  logic setup_busy;

  logic store_we;
  logic [SLOT_BITS-1:0] store_wslot;
  logic [511:0] store_wdata;
  logic store_re;
  logic [SLOT_BITS-1:0] store_rslot;
  logic [511:0] store_rdata;

  logic walker_valid;
  tile_item_t walker_item;
  line_record_t walker_record;
  logic walker_ready;
  logic walker_busy;

  logic coarse_valid;
  list_entry_t coarse_entry;
  logic coarse_ready;
  logic coarse_busy;

  logic list_valid;
  list_entry_t list_entry;
  logic list_ready;
  logic list_busy;

  logic fine_valid;
  logic [TILE_BITS-1:0] fine_bin;
  bin_entry_t fine_entry;
  logic fine_ready;
  logic fine_eval;
  logic slot_free;
  logic fine_busy;

  logic [TILES-1:0][BIN_COUNT_BITS-1:0] bin_count;
  logic [TILES-1:0] bin_full;
  logic bins_busy;

  line_ingress u_ingress (
    .clk        (clk),
    .rst        (rst),
    .rst_hs     (rst_hs),
    .scan_en    (scan_en),
    .line_valid (line_valid),
    .line_data  (line_data),
    .line_ready (line_ready),
    .out_valid  (ingress_valid),
    .out_data   (ingress_data),
    .out_ready  (ingress_ready),
    .busy       (ingress_busy)
  );

  line_setup u_setup (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .phase       (phase),
    .samples_cfg (samples_cfg),
    .origin_x    (origin_x),
    .origin_y    (origin_y),
    .in_valid    (ingress_valid),
    .in_data     (ingress_data),
    .in_ready    (ingress_ready),
    .slot_free   (slot_free),
    .store_we    (store_we),
    .store_slot  (store_wslot),
    .store_data  (store_wdata),
    .out_valid   (setup_valid),
    .out_slot    (setup_slot),
    .out_record  (setup_record),
    .out_ready   (setup_ready),
    .accept      (setup_accept),
    .busy        (setup_busy)
  );

  // Setup store: 64 slots of 512 bits, written and read on alternate cycles
  sram_64x256 u_store (
    .clk   (clk),
    .ce    (store_we | store_re),
    .we    (store_we),
    .addr  (store_we ? store_wslot : store_rslot),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  tile_walker u_walker (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (setup_valid),
    .in_slot    (setup_slot),
    .in_record  (setup_record),
    .in_ready   (setup_ready),
    .out_valid  (walker_valid),
    .out_item   (walker_item),
    .out_record (walker_record),
    .out_ready  (walker_ready),
    .busy       (walker_busy)
  );

  coarse_stage u_coarse (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (walker_valid),
    .in_item   (walker_item),
    .in_record (walker_record),
    .in_ready  (walker_ready),
    .out_valid (coarse_valid),
    .out_entry (coarse_entry),
    .out_ready (coarse_ready),
    .busy      (coarse_busy)
  );

  block_list u_list (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (coarse_valid),
    .in_entry  (coarse_entry),
    .in_ready  (coarse_ready),
    .out_valid (list_valid),
    .out_entry (list_entry),
    .out_ready (list_ready),
    .busy      (list_busy)
  );

  fine_stage u_fine (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .phase       (phase),
    .in_valid    (list_valid),
    .in_entry    (list_entry),
    .in_ready    (list_ready),
    .store_re    (store_re),
    .store_slot  (store_rslot),
    .store_rdata (store_rdata),
    .slot_free   (slot_free),
    .out_valid   (fine_valid),
    .out_bin     (fine_bin),
    .out_entry   (fine_entry),
    .out_ready   (fine_ready),
    .eval        (fine_eval),
    .busy        (fine_busy)
  );

  bin_queues u_bins (
    .clk           (clk),
    .rst           (rst),
    .rst_hs        (rst_hs),
    .scan_en       (scan_en),
    .wr_valid      (fine_valid),
    .wr_bin        (fine_bin),
    .wr_entry      (fine_entry),
    .wr_ready      (fine_ready),
    .cov_req_valid (cov_req_valid),
    .cov_req_bin   (cov_req_bin),
    .cov_req_ready (cov_req_ready),
    .cov_valid     (cov_valid),
    .cov_data      (cov_data),
    .cov_ready     (cov_ready),
    .bin_count     (bin_count),
    .bin_full      (bin_full),
    .busy          (bins_busy)
  );

  // Idle: nothing buffered anywhere, bins and read responses included
  assign core_idle = ~(ingress_busy | setup_busy | walker_busy | coarse_busy | list_busy | fine_busy | bins_busy);

  register_file u_regs (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req          (core_req),
    .write        (core_write),
    .addr         (core_addr),
    .wdata        (core_wdata),
    .rdata        (core_rdata),
    .samples_cfg  (samples_cfg),
    .origin_x     (origin_x),
    .origin_y     (origin_y),
    .setup_accept (setup_accept),
    .fine_eval    (fine_eval),
    .bin_count    (bin_count),
    .bin_full     (bin_full),
    .idle_in      (core_idle),
    .irq_out      (core_irq)
  );

  register_bridge u_bridge (
    .reg_clk    (reg_clk),
    .reg_rst    (reg_rst),
    .reg_rst_hs (reg_rst_hs),
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .irq        (irq),
    .idle       (idle),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_rdata (core_rdata),
    .core_irq   (core_irq),
    .core_idle  (core_idle)
  );

  // Scan chains are stitched after placement, each output gated by test_mode
  assign scan_out = '0;

endmodule
