// Core registers: configuration, status, interrupts and performance counters.
// An access arrives as a one-cycle request from the bridge, and the read value
// is registered at the next edge and held until the next request.
module register_file
  import line_coverage_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic req,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  output logic [1:0] samples_cfg,
  output logic [ORIGIN_BITS-1:0] origin_x,
  output logic [ORIGIN_BITS-1:0] origin_y,

  input  logic setup_accept,
  input  logic fine_eval,
  input  logic [TILES-1:0][BIN_COUNT_BITS-1:0] bin_count,
  input  logic [TILES-1:0] bin_full,
  input  logic idle_in,
  output logic irq_out
);

  localparam logic [31:0] BLOCK_ID = 32'h4C43_0100;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_WINDOW_X = 8'h01;
  localparam logic [7:0] ADDR_WINDOW_Y = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h04;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h05;
  localparam logic [7:0] ADDR_ID = 8'h06;
  localparam logic [7:0] ADDR_PERF_CLEAR = 8'h08;
  localparam logic [7:0] ADDR_PERF_CYCLES = 8'h09;
  localparam logic [7:0] ADDR_SETUP_LINES = 8'h0A;
  localparam logic [7:0] ADDR_SETUP_FIRST = 8'h0B;
  localparam logic [7:0] ADDR_SETUP_LAST = 8'h0C;
  localparam logic [7:0] ADDR_FINE_PIXELS = 8'h0D;
  localparam logic [7:0] ADDR_FINE_FIRST = 8'h0E;
  localparam logic [7:0] ADDR_FINE_LAST = 8'h0F;

  // Event inputs, registered where they enter
  logic accept_event;
  logic eval_event;
  logic idle_now;
  logic idle_before;
  logic [TILES-1:0] full_now;
  logic [TILES-1:0] full_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_event <= 1'b0;
      eval_event <= 1'b0;
      idle_now <= 1'b1;
      idle_before <= 1'b1;
      full_now <= '0;
      full_before <= '0;
    end
    else begin
      accept_event <= setup_accept;
      eval_event <= fine_eval;
      idle_now <= idle_in;
      idle_before <= idle_now;
      full_now <= bin_full;
      full_before <= full_now;
    end
  end

  // Gated clock for everything that changes only on an access or a counted event
  logic regs_clk;

  clock_gate u_gate_regs (
    .clk     (clk),
    .enable  (req | accept_event | eval_event | rst),
    .scan_en (scan_en),
    .gclk    (regs_clk)
  );

  // Write decode
  logic write_control;
  logic write_window_x;
  logic write_window_y;
  logic write_irq_status;
  logic write_irq_enable;
  logic perf_clear;

  assign write_control = req & write & (addr == ADDR_CONTROL);
  assign write_window_x = req & write & (addr == ADDR_WINDOW_X);
  assign write_window_y = req & write & (addr == ADDR_WINDOW_Y);
  assign write_irq_status = req & write & (addr == ADDR_IRQ_STATUS);
  assign write_irq_enable = req & write & (addr == ADDR_IRQ_ENABLE);
  assign perf_clear = req & write & (addr == ADDR_PERF_CLEAR);

  // Configuration
  logic [1:0] control;
  logic [ORIGIN_BITS-1:0] window_x;
  logic [ORIGIN_BITS-1:0] window_y;
  logic [1:0] irq_enable;

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      control <= '0;
      window_x <= '0;
      window_y <= '0;
      irq_enable <= '0;
    end
    else begin
      if (write_control) begin
        control <= wdata[1:0];
      end
      if (write_window_x) begin
        window_x <= wdata[15:5];
      end
      if (write_window_y) begin
        window_y <= wdata[15:5];
      end
      if (write_irq_enable) begin
        irq_enable <= wdata[1:0];
      end
    end
  end

  assign samples_cfg = control;
  assign origin_x = window_x;
  assign origin_y = window_y;

  // Interrupts
  // An event in the cycle of a clearing write stays set, so no event is lost.
  logic [1:0] irq_status;
  logic [1:0] irq_set;

  assign irq_set[0] = idle_now & ~idle_before;
  assign irq_set[1] = |(full_now & ~full_before);

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_out <= 1'b0;
    end
    else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~wdata[1:0]) | irq_set;
      end
      else begin
        irq_status <= irq_status | irq_set;
      end
      irq_out <= |(irq_status & irq_enable);
    end
  end

  // Cycle counter
  logic [31:0] cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycles <= '0;
    end
    else begin
      cycles <= cycles + 32'd1;
    end
  end

  // Setup and fine stage counters
  // A clearing write and an event in the same cycle leave the event counted
  // as the first one after the clear.
  logic [31:0] setup_lines;
  logic [31:0] setup_first;
  logic [31:0] setup_last;
  logic setup_seen;
  logic [31:0] fine_pixels;
  logic [31:0] fine_first;
  logic [31:0] fine_last;
  logic fine_seen;

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      setup_lines <= '0;
      setup_first <= '0;
      setup_last <= '0;
      setup_seen <= 1'b0;
    end
    else if (perf_clear) begin
      setup_lines <= accept_event ? 32'd1 : 32'd0;
      setup_first <= accept_event ? cycles : 32'd0;
      setup_last <= accept_event ? cycles : 32'd0;
      setup_seen <= accept_event;
    end
    else if (accept_event) begin
      setup_lines <= setup_lines + 32'd1;
      if (~setup_seen) begin
        setup_first <= cycles;
      end
      setup_last <= cycles;
      setup_seen <= 1'b1;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      fine_pixels <= '0;
      fine_first <= '0;
      fine_last <= '0;
      fine_seen <= 1'b0;
    end
    else if (perf_clear) begin
      fine_pixels <= eval_event ? 32'(FINE_WIDTH) : 32'd0;
      fine_first <= eval_event ? cycles : 32'd0;
      fine_last <= eval_event ? cycles : 32'd0;
      fine_seen <= eval_event;
    end
    else if (eval_event) begin
      fine_pixels <= fine_pixels + 32'(FINE_WIDTH);
      if (~fine_seen) begin
        fine_first <= cycles;
      end
      fine_last <= cycles;
      fine_seen <= 1'b1;
    end
  end

  // Read select
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (addr[7:4] == 4'h1) begin
      read_value = {23'd0, bin_count[addr[3:0]]};
    end
    else if (addr[7:4] == 4'h0) begin
      case (addr)
        ADDR_CONTROL: read_value = {30'd0, control};
        ADDR_WINDOW_X: read_value = {16'd0, window_x, 5'd0};
        ADDR_WINDOW_Y: read_value = {16'd0, window_y, 5'd0};
        ADDR_STATUS: read_value = {full_now, 15'd0, idle_now};
        ADDR_IRQ_STATUS: read_value = {30'd0, irq_status};
        ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable};
        ADDR_ID: read_value = BLOCK_ID;
        ADDR_PERF_CYCLES: read_value = cycles;
        ADDR_SETUP_LINES: read_value = setup_lines;
        ADDR_SETUP_FIRST: read_value = setup_first;
        ADDR_SETUP_LAST: read_value = setup_last;
        ADDR_FINE_PIXELS: read_value = fine_pixels;
        ADDR_FINE_FIRST: read_value = fine_first;
        ADDR_FINE_LAST: read_value = fine_last;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge regs_clk) begin
    if (req) begin
      rdata <= read_value;
    end
  end

endmodule
