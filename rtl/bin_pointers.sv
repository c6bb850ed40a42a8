// Pointers and counts of one bin queue, on the bin's own clock gate
module bin_pointers
  import line_coverage_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,
  input  logic issue,
  input  logic written,
  input  logic [1:0] reads,
  output logic [BIN_COUNT_BITS-1:0] count,
  output logic full,
  output logic has_one,
  output logic has_two,
  output logic [7:0] write_index,
  output logic read_side,
  output logic [6:0] read_even,
  output logic [6:0] read_odd
);

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (enable | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Entries in the macros that no read has taken yet
  logic [BIN_COUNT_BITS-1:0] readable;

  // Reads and writes arrive late in the cycle, so every value they can select
  // is formed from the flops beforehand and they only pick one.
  logic [BIN_COUNT_BITS-1:0] count_up;
  logic [BIN_COUNT_BITS-1:0] count_down;
  logic [BIN_COUNT_BITS-1:0] count_down_two;
  logic [BIN_COUNT_BITS-1:0] readable_up;
  logic [BIN_COUNT_BITS-1:0] readable_down;
  logic [BIN_COUNT_BITS-1:0] readable_down_two;
  logic has_three;
  logic has_four;
  logic [6:0] read_even_up;
  logic [6:0] read_odd_up;

  assign count_up = count + BIN_COUNT_BITS'(1);
  assign count_down = count - BIN_COUNT_BITS'(1);
  assign count_down_two = count - BIN_COUNT_BITS'(2);
  assign readable_up = readable + BIN_COUNT_BITS'(1);
  assign readable_down = readable - BIN_COUNT_BITS'(1);
  assign readable_down_two = readable - BIN_COUNT_BITS'(2);
  assign has_three = (readable >= 3);
  assign has_four = (readable >= 4);
  assign read_even_up = read_even + 7'(1);
  assign read_odd_up = read_odd + 7'(1);

  // Count step, an AND-OR select so that synthesis does not fold the
  // precomputed sums back into one adder behind the late select
  logic count_keep;
  logic count_rise;
  logic count_fall;
  logic count_fall_two;
  logic [BIN_COUNT_BITS-1:0] count_next;

  assign count_rise = issue & (reads == 2'd0);
  assign count_fall = (~issue & (reads == 2'd1)) | (issue & (reads == 2'd2));
  assign count_fall_two = ~issue & (reads == 2'd2);
  assign count_keep = ~(count_rise | count_fall | count_fall_two);
  assign count_next = ({BIN_COUNT_BITS{count_keep}} & count) | ({BIN_COUNT_BITS{count_rise}} & count_up) | ({BIN_COUNT_BITS{count_fall}} & count_down) | ({BIN_COUNT_BITS{count_fall_two}} & count_down_two);

  // Readable step, with the flags that the read grants look at
  logic readable_keep;
  logic readable_rise;
  logic readable_fall;
  logic readable_fall_two;
  logic [BIN_COUNT_BITS-1:0] readable_next;
  logic has_one_next;
  logic has_two_next;

  assign readable_rise = written & (reads == 2'd0);
  assign readable_fall = (~written & (reads == 2'd1)) | (written & (reads == 2'd2));
  assign readable_fall_two = ~written & (reads == 2'd2);
  assign readable_keep = ~(readable_rise | readable_fall | readable_fall_two);
  assign readable_next = ({BIN_COUNT_BITS{readable_keep}} & readable) | ({BIN_COUNT_BITS{readable_rise}} & readable_up) | ({BIN_COUNT_BITS{readable_fall}} & readable_down) | ({BIN_COUNT_BITS{readable_fall_two}} & readable_down_two);
  assign has_one_next = (readable_keep & has_one) | readable_rise | (readable_fall & has_two) | (readable_fall_two & has_three);
  assign has_two_next = (readable_keep & has_two) | (readable_rise & has_one) | (readable_fall & has_three) | (readable_fall_two & has_four);

  // Read side step: one read takes the side that holds the oldest entry,
  // two reads take one entry from each side
  logic step_even;
  logic step_odd;

  assign step_even = (reads == 2'd2) | ((reads == 2'd1) & ~read_side);
  assign step_odd = (reads == 2'd2) | ((reads == 2'd1) & read_side);

  always_ff @(posedge gclk) begin
    if (rst) begin
      count <= '0;
      readable <= '0;
      has_one <= 1'b0;
      has_two <= 1'b0;
      write_index <= '0;
      read_side <= 1'b0;
      read_even <= '0;
      read_odd <= '0;
    end
    else begin
      count <= count_next;
      readable <= readable_next;
      has_one <= has_one_next;
      has_two <= has_two_next;
      write_index <= write_index + 8'(issue);
      read_side <= read_side ^ (reads == 2'd1);
      read_even <= step_even ? read_even_up : read_even;
      read_odd <= step_odd ? read_odd_up : read_odd;
    end
  end

  // A bin holds at most 256 entries, so bit 8 alone marks it full
  assign full = count[BIN_COUNT_BITS-1];

endmodule
