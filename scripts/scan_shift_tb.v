// Scan shift through every chain of a netlist
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.vh"

  // Zeros, then ones, then a pseudo-random pattern, then zeros to drain it
  localparam integer SPAN = LONGEST_CHAIN + 16;
  localparam integer RANDOM_BITS = 256;
  localparam integer STEPS = 3 * SPAN + RANDOM_BITS;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  reg line_valid = 1'b0;
  reg [127:0] line_data = 128'd0;
  reg cov_req_valid = 1'b0;
  reg [3:0] cov_req_bin = 4'd0;
  reg cov_ready = 1'b0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [7:0] reg_addr = 8'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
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

  // Shift clocks at 100 MHz
  // reg_clk runs a quarter period behind clk, so that a chain holding a flop
  // of the other domain shows up as a wrong length.
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 reg_clk = ~reg_clk;
  end

  // Results by chain
  integer measured_length [0:CHAINS-1];
  integer measured_inverts [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  reg [CHAINS-1:0] done = {CHAINS{1'b0}};

  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : gen_chain
      localparam integer LENGTH = CHAIN_LENGTH[32 * chain +: 32];
      localparam INVERTS = CHAIN_INVERTS[chain];
      wire shift_clock = CHAIN_ON_REG_CLK[chain] ? reg_clk : clk;

      reg sent [0:STEPS-1];
      reg [31:0] lfsr;
      reg observed;
      reg expected;
      reg plateau;
      integer step;
      integer first_known;
      integer first_change;

      // Stimulus
      initial begin
        lfsr = 32'h1d872b41 ^ (32'h9e3779b9 * (chain + 1));
        for (step = 0; step < STEPS; step = step + 1) begin
          if (step < SPAN) begin
            sent[step] = 1'b0;
          end
          else if (step < 2 * SPAN) begin
            sent[step] = 1'b1;
          end
          else if (step < 2 * SPAN + RANDOM_BITS) begin
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            sent[step] = lfsr[0];
          end
          else begin
            sent[step] = 1'b0;
          end
        end
        step = 0;
        first_known = -1;
        first_change = -1;
        mismatches[chain] = 0;
        unknowns[chain] = 0;
        compared[chain] = 0;
      end

      // Sample scan_out, then drive scan_in, on the falling edge
      always @(negedge shift_clock) begin
        if (step < STEPS) begin
          observed = scan_out[chain];

          if (first_known < 0 && (observed === 1'b0 || observed === 1'b1)) begin
            first_known = step;
            plateau = observed;
          end
          else if (first_known >= 0 && first_change < 0 && observed !== plateau) begin
            first_change = step;
          end

          if (LENGTH > 0 && step >= LENGTH) begin
            expected = sent[step - LENGTH] ^ INVERTS;
            compared[chain] = compared[chain] + 1;
            if (observed !== 1'b0 && observed !== 1'b1) begin
              unknowns[chain] = unknowns[chain] + 1;
            end
            else if (observed !== expected) begin
              mismatches[chain] = mismatches[chain] + 1;
            end
          end

          scan_in[chain] = sent[step];
          step = step + 1;
        end
        else if (!done[chain]) begin
          // The zeros reach scan_out at the first step after SPAN whose
          // value differs from the flushed one.
          measured_length[chain] = first_change < 0 ? -1 : first_change - SPAN;
          measured_inverts[chain] = first_known < 0 ? -1 : plateau;
          done[chain] = 1'b1;
        end
      end
    end
  endgenerate

  // Verdict
  integer index;
  integer failed;
  integer length;
  string reason;

  initial begin
    failed = 0;
    wait (&done);
    for (index = 0; index < CHAINS; index = index + 1) begin
      length = CHAIN_LENGTH[32 * index +: 32];
      reason = "";
      if (length == 0) begin
        reason = "no flops";
      end
      else if (unknowns[index] > 0) begin
        reason = "X at scan_out after the flush";
      end
      else if (measured_length[index] != length) begin
        reason = "length differs from the netlist";
      end
      else if (measured_inverts[index] != CHAIN_INVERTS[index]) begin
        reason = "inversion differs from the netlist";
      end
      else if (mismatches[index] > 0) begin
        reason = "pattern mismatch";
      end
      $display("chain %2d %-7s traced %4d %-13s measured %4d %-13s %5d bits compared, %4d unknown, %4d wrong  %0s%0s",
               index, CHAIN_ON_REG_CLK[index] ? "reg_clk" : "clk",
               length, CHAIN_INVERTS[index] ? "inverting" : "non-inverting",
               measured_length[index],
               measured_inverts[index] == 1 ? "inverting" : measured_inverts[index] == 0 ? "non-inverting" : "unknown",
               compared[index], unknowns[index], mismatches[index],
               reason == "" ? "PASS" : "FAIL: ", reason);
      if (reason != "") begin
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("SHIFT PASS: %0d chains, %0d steps each", CHAINS, STEPS);
    end
    else begin
      $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(10.0 * (STEPS + 20));
    $display("SHIFT FAIL: time-out after %0d ns", $time);
    $finish;
  end

endmodule
