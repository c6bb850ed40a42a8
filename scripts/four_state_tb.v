// Four-state reset check of a netlist: no control output may be unknown after reset
`timescale 1ns/1ps
module four_state_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg line_valid = 1'b0;
  reg [127:0] line_data = 128'd0;
  reg cov_req_valid = 1'b0;
  reg [3:0] cov_req_bin = 4'd0;
  reg cov_ready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [7:0] reg_addr = 8'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;

  wire line_ready;
  wire cov_req_ready;
  wire cov_valid;
  wire [127:0] cov_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire irq;
  wire idle;
  wire [15:0] scan_out;

  line_coverage dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .line_ready    (line_ready),
    .cov_req_valid (cov_req_valid),
    .cov_req_bin   (cov_req_bin),
    .cov_req_ready (cov_req_ready),
    .cov_valid     (cov_valid),
    .cov_data      (cov_data),
    .cov_ready     (cov_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .idle          (idle),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #0.4715 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  // Control outputs as one vector
  wire [22:0] control = {line_ready, cov_req_ready, cov_valid, reg_ack, irq, idle, scan_out, 1'b0};

  integer cycle;
  integer unknown;
  integer checked;

  initial begin
    unknown = 0;
    checked = 0;
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
    else begin
      rst_n = 1'bx;
      reg_rst_n = 1'bx;
    end
    repeat (4) @(posedge reg_clk);
    #0.1;
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
    repeat (8) @(posedge reg_clk);

    // Traffic with known inputs: lines, read requests and a register read
    for (cycle = 0; cycle < 1500; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        if (unknown < 10) $display("four_state: unknown control output at %0t ns: %b", $time, control);
        unknown = unknown + 1;
      end
      checked = checked + 1;
      line_valid = (cycle % 3) == 0 && cycle < 600;
      line_data = {2'b00, cycle[13:0], 16'h0400, 24'd8192 + cycle * 24'd64, 24'd20480, 24'd4096, 24'd2048};
      cov_req_valid = cycle > 100;
      cov_req_bin = cycle[3:0];
      if (cycle == 200) begin
        reg_req = 1'b1;
        reg_addr = 8'h03;
      end
      if (reg_ack === 1'b1) reg_req = 1'b0;
    end

    if (unknown == 0 && checked > 0) begin
      $display("four_state: %0d cycles checked, no unknown control output", checked);
      $display("FOUR_STATE PASS");
    end
    else begin
      $display("four_state: %0d of %0d cycles had an unknown control output", unknown, checked);
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
