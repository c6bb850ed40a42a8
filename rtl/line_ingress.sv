// Line input: pin register, 128-line FIFO on one single-port macro, and the
// two-line output buffer that feeds setup. The macro reads whenever the output
// buffer has room for the result and writes otherwise. A line that finds the
// macro busy waits in a two-line holding buffer, and a line that finds the FIFO
// empty skips the macro and goes straight to the output buffer.
module line_ingress
  import line_coverage_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_hs,
  input  logic scan_en,

  input  logic line_valid,
  input  logic [127:0] line_data,
  output logic line_ready,

  output logic out_valid,
  output logic [127:0] out_data,
  input  logic out_ready,

  output logic busy
);

  localparam int FIFO_DEPTH = 128;

  // Clock gates
  logic pin_clk;
  logic buffer_clk;
  logic buffer_enable;

  clock_gate u_gate_pin (
    .clk     (clk),
    .enable  (line_ready | rst),
    .scan_en (scan_en),
    .gclk    (pin_clk)
  );

  clock_gate u_gate_buffer (
    .clk     (clk),
    .enable  (buffer_enable),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  // Pin register
  logic pin_valid;
  logic ready_last;
  logic [127:0] pin_data;
  logic take;

  always_ff @(posedge clk) begin
    pin_valid <= line_valid;
    ready_last <= line_ready;
  end

  always_ff @(posedge pin_clk) begin
    pin_data <= line_data;
  end

  assign take = pin_valid & ready_last;

  // Holding buffer state
  logic [1:0] hold_count;
  logic hold_read;
  logic hold_write;
  logic [1:0][127:0] hold_data;
  logic hold_any;

  assign hold_any = hold_count != 2'd0;

  // FIFO state
  logic [7:0] fifo_count;
  logic [6:0] fifo_read_pointer;
  logic [6:0] fifo_write_pointer;
  logic fifo_any;
  logic fifo_full;
  logic read_pending;

  assign fifo_any = fifo_count != 8'd0;
  assign fifo_full = fifo_count == 8'(FIFO_DEPTH);

  // Output buffer state
  logic main_valid;
  logic spare_valid;
  logic [127:0] main_data;
  logic [127:0] spare_data;
  logic [1:0] buffered;

  assign buffered = {1'b0, main_valid} + {1'b0, spare_valid};

  // Oldest line not yet in the macro
  logic next_valid;
  logic [127:0] next_data;

  assign next_valid = hold_any | take;
  assign next_data = hold_any ? hold_data[hold_read] : pin_data;

  // Macro port: a read whenever the output buffer can take its result, else a write
  logic fifo_read;
  logic fifo_write;
  logic bypass;
  logic next_leaves;

  assign fifo_read = fifo_any & (buffered + {1'b0, read_pending} < 2'd2) & ~rst;
  assign bypass = next_valid & ~fifo_any & ~read_pending & ~spare_valid;
  assign fifo_write = next_valid & ~bypass & ~fifo_read & ~fifo_full & ~rst;
  assign next_leaves = bypass | fifo_write;

  logic [127:0] fifo_rdata;

  sram_128x64 u_fifo (
    .clk   (clk),
    .ce    (fifo_read | fifo_write),
    .we    (fifo_write),
    .addr  (fifo_write ? fifo_write_pointer : fifo_read_pointer),
    .wdata (next_data),
    .rdata (fifo_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_read_pointer <= '0;
      fifo_write_pointer <= '0;
      read_pending <= 1'b0;
    end
    else begin
      if (fifo_read) begin
        fifo_read_pointer <= fifo_read_pointer + 7'd1;
      end
      if (fifo_write) begin
        fifo_write_pointer <= fifo_write_pointer + 7'd1;
      end
      fifo_count <= fifo_count + {7'd0, fifo_write} - {7'd0, fifo_read};
      read_pending <= fifo_read;
    end
  end

  // Holding buffer: the pin line waits here unless it leaves at once
  logic hold_push;
  logic hold_pop;
  logic [1:0] hold_count_next;

  assign hold_push = take & (hold_any | ~next_leaves);
  assign hold_pop = hold_any & next_leaves;
  assign hold_count_next = hold_count + {1'b0, hold_push} - {1'b0, hold_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
      hold_read <= 1'b0;
      hold_write <= 1'b0;
    end
    else begin
      hold_count <= hold_count_next;
      if (hold_push) begin
        hold_write <= ~hold_write;
      end
      if (hold_pop) begin
        hold_read <= ~hold_read;
      end
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (hold_push) begin
      hold_data[hold_write] <= pin_data;
    end
  end

  // Line ready
  // A line can arrive at each of the next two edges while ready is seen late,
  // so ready stays high only if the holding buffer could take both without
  // any line leaving it.
  always_ff @(posedge clk) begin
    if (rst_hs | rst) begin
      line_ready <= 1'b0;
    end
    else begin
      line_ready <= ({1'b0, hold_count_next} + {2'd0, line_ready}) <= 3'd1;
    end
  end

  // Output buffer: main register towards setup, spare register behind it
  logic arrive;
  logic [127:0] arrive_data;
  logic pop;

  assign arrive = read_pending | bypass;
  assign arrive_data = read_pending ? fifo_rdata : next_data;
  assign pop = main_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (~main_valid | pop) begin
      main_valid <= spare_valid | arrive;
      spare_valid <= spare_valid & arrive;
    end
    else if (arrive) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (~main_valid | pop) begin
      main_data <= spare_valid ? spare_data : arrive_data;
    end
    if (arrive & (spare_valid | (main_valid & ~pop))) begin
      spare_data <= arrive_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

  assign busy = take | hold_any | fifo_any | read_pending | main_valid | spare_valid;
  assign buffer_enable = busy | rst;

endmodule
