// Tile walker. A line passes an input register, a test register and an issue
// register. For each edge the test register keeps a reference value in two
// tile rows, tests tiles 0 to 7 against them in the line's first cycle there,
// then steps both rows down by two and tests tiles 8 to 15. The issue register
// hands the accepted tiles on in index order, one per cycle.
module tile_walker
  import line_coverage_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  line_record_t in_record,
  output logic in_ready,

  output logic out_valid,
  output tile_item_t out_item,
  output line_record_t out_record,
  input  logic out_ready,

  output logic busy
);

  // Corner values are A*U + B*V + floor(C'/256) with U and V from 0 to 4
  localparam int SUM_BITS = 31;
  localparam int TILE_SHIFT = 8;

  logic take;
  logic input_move;
  logic test_move;
  logic issue_step;
  logic issue_done;

  // Input register
  logic input_valid;
  logic [SLOT_BITS-1:0] input_slot;
  line_record_t input_record;
  logic input_clk;

  // Test register
  logic test_valid;
  logic test_upper;
  logic [SLOT_BITS-1:0] test_slot;
  line_record_t test_record;
  logic [3:0][1:0][SUM_BITS-1:0] test_rows;
  logic [7:0] test_lower;
  logic test_clk;
  logic rows_clk;

  // Issue register
  logic issue_valid;
  logic [SLOT_BITS-1:0] issue_slot;
  line_record_t issue_record;
  logic [TILES-1:0] issue_pending;
  logic issue_clk;

  logic [3:0][1:0][SUM_BITS-1:0] start_rows;
  logic [3:0][1:0][SUM_BITS-1:0] next_rows;
  logic [3:0][7:0] negative;
  logic [7:0] accepted;
  logic [TILES-1:0] remaining;
  logic [TILE_BITS-1:0] first_index;

  // Three-operand add: one carry-save step, then one carry chain
  function automatic logic [SUM_BITS-1:0] add3(input logic [SUM_BITS-1:0] x, input logic [SUM_BITS-1:0] y, input logic [SUM_BITS-1:0] z);
    logic [SUM_BITS-1:0] partial_carry;
    partial_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return (x ^ y ^ z) + partial_carry;
  endfunction

  // Stage moves
  assign take = in_valid & in_ready;
  assign issue_step = issue_valid & out_ready;
  assign issue_done = issue_step & out_item.last;
  assign test_move = test_valid & test_upper & (~issue_valid | issue_done);
  assign input_move = input_valid & (~test_valid | test_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      test_valid <= 1'b0;
      test_upper <= 1'b0;
      issue_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      input_valid <= take | (input_valid & ~input_move);
      test_valid <= input_move | (test_valid & ~test_move);
      test_upper <= ~input_move & test_valid;
      issue_valid <= test_move | (issue_valid & ~issue_done);
      in_ready <= ~(take | (input_valid & ~input_move));
    end
  end

  // Input register
  clock_gate u_input_gate (
    .clk     (clk),
    .enable  (take | rst),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_slot <= in_slot;
    input_record <= in_record;
  end

  // Tile (tx, ty) has floor(C'/256) + A*(tx + [A > 0]) + B*(ty + [B > 0]) at
  // its reject corner. A row holds that value for tx = 2 - [A > 0], which
  // keeps every column within two multiples of A of it. A zero coefficient
  // contributes nothing, so its sign bit picks the multiple.
  for (genvar e = 0; e < 4; e++) begin : g_start
    logic signed [SUM_BITS-1:0] a;
    logic signed [SUM_BITS-1:0] b;
    logic signed [SUM_BITS-1:0] c;

    assign a = SUM_BITS'(input_record.edges[e].a);
    assign b = SUM_BITS'(input_record.edges[e].b);
    assign c = SUM_BITS'(input_record.edges[e].c >>> TILE_SHIFT);

    assign start_rows[e][0] = add3(c, a <<< 1, b[SUM_BITS-1] ? '0 : b);
    assign start_rows[e][1] = add3(c, a <<< 1, b[SUM_BITS-1] ? b : b <<< 1);
  end

  // Test register
  clock_gate u_test_gate (
    .clk     (clk),
    .enable  (input_move | rst),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  always_ff @(posedge test_clk) begin
    test_slot <= input_slot;
    test_record <= input_record;
  end

  // The rows load with a new line and step once, to rows 2 and 3
  clock_gate u_rows_gate (
    .clk     (clk),
    .enable  (input_move | (test_valid & ~test_upper) | rst),
    .scan_en (scan_en),
    .gclk    (rows_clk)
  );

  for (genvar e = 0; e < 4; e++) begin : g_step
    logic signed [SUM_BITS-1:0] b;

    assign b = SUM_BITS'(test_record.edges[e].b);
    assign next_rows[e][0] = test_rows[e][0] + (b <<< 1);
    assign next_rows[e][1] = test_rows[e][1] + (b <<< 1);
  end

  always_ff @(posedge rows_clk) begin
    if (input_move) begin
      test_rows <= start_rows;
    end
    else begin
      test_rows <= next_rows;
    end
  end

  // Eight tiles against four edges: column tx adds A*(tx + [A > 0] - 2)
  for (genvar e = 0; e < 4; e++) begin : g_test
    logic signed [SUM_BITS-1:0] a;
    logic positive;

    assign a = SUM_BITS'(test_record.edges[e].a);
    assign positive = ~a[SUM_BITS-1];

    for (genvar row = 0; row < 2; row++) begin : g_row
      logic signed [SUM_BITS-1:0] row_value;
      logic [3:0][SUM_BITS-1:0] value;

      assign row_value = signed'(test_rows[e][row]);
      assign value[0] = row_value - (positive ? a : a <<< 1);
      assign value[1] = row_value - (positive ? '0 : a);
      assign value[2] = row_value + (positive ? a : '0);
      assign value[3] = row_value + (positive ? a <<< 1 : a);

      for (genvar column = 0; column < 4; column++) begin : g_column
        assign negative[e][4 * row + column] = value[column][SUM_BITS-1];
      end
    end
  end

  assign accepted = test_record.empty ? '0 : ~(negative[0] | negative[1] | negative[2] | negative[3]);

  always_ff @(posedge clk) begin
    if (test_valid & ~test_upper) begin
      test_lower <= accepted;
    end
  end

  // Issue register
  clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (test_move | rst),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_slot <= test_slot;
    issue_record <= test_record;
  end

  always_ff @(posedge clk) begin
    if (test_move) begin
      issue_pending <= {accepted, test_lower};
    end
    else if (issue_step) begin
      issue_pending <= remaining;
    end
  end

  // Lowest pending tile
  assign remaining = issue_pending & (issue_pending - 1'b1);

  always_comb begin
    first_index = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (issue_pending[t]) begin
        first_index = TILE_BITS'(t);
      end
    end
  end

  assign out_valid = issue_valid;
  assign out_item.slot = issue_slot;
  assign out_item.tile = first_index;
  assign out_item.last = remaining == '0;
  assign out_item.none = issue_pending == '0;
  assign out_record = issue_record;

  assign busy = input_valid | test_valid | issue_valid;

endmodule
