// Coarse stage. Each tile item passes three registers before its sixteen 8x8
// blocks are tested. Between them each edge's value is built up at the reject
// corner of block (1, by) of the item's tile for the four block rows by, so
// that a block test adds at most one multiple of A to a row value. List
// entries wait in a five-entry queue for the block list, and in_ready only
// rises when the queue has room for every item in flight.
module coarse_stage
  import line_coverage_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  tile_item_t in_item,
  input  line_record_t in_record,
  output logic in_ready,

  output logic out_valid,
  output list_entry_t out_entry,
  input  logic out_ready,

  output logic busy
);

  // Corner values are A*U + B*V + floor(C'/64) with U and V from 0 to 16
  localparam int SUM_BITS = 33;
  localparam int ROW_BITS = COEF_BITS + 4;
  localparam int BLOCK_SHIFT = 6;
  localparam int QUEUE_DEPTH = 5;
  localparam int INDEX_BITS = 3;

  logic take;
  logic pop;

  // First register
  logic first_valid;
  tile_item_t first_item;
  logic [3:0][SUM_BITS-1:0] first_column;
  logic [3:0][COEF_BITS-1:0] first_a;
  logic [3:0][COEF_BITS-1:0] first_b;
  logic first_clk;

  // Second register
  logic second_valid;
  tile_item_t second_item;
  logic [3:0][SUM_BITS-1:0] second_column;
  logic [3:0][ROW_BITS-1:0] second_row;
  logic [3:0][COEF_BITS-1:0] second_a;
  logic [3:0][COEF_BITS-1:0] second_b;
  logic second_clk;

  // Third register
  logic third_valid;
  tile_item_t third_item;
  logic [3:0][3:0][SUM_BITS-1:0] third_rows;
  logic [3:0][COEF_BITS-1:0] third_a;
  logic third_clk;

  // Entry queue
  list_entry_t [QUEUE_DEPTH-1:0] queue;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_slot;
  logic [INDEX_BITS-1:0] stored;
  logic [INDEX_BITS-1:0] occupancy;
  logic [INDEX_BITS-1:0] reserved;
  logic pending;
  logic [QUEUE_DEPTH-1:0] slot_clk;

  // Last tested item
  logic tested_valid;
  logic tested_last;
  logic [15:0] tested_blocks;

  logic [3:0][SUM_BITS-1:0] column;
  logic [3:0][SUM_BITS-1:0] tile_column;
  logic [3:0][ROW_BITS-1:0] tile_row;
  logic [3:0][3:0][SUM_BITS-1:0] rows;
  logic [3:0][15:0] negative;
  logic [15:0] blocks;
  list_entry_t entry;

  // Three-operand add: one carry-save step, then one carry chain. The free
  // low bit of the carry word takes the +1 of an inverted operand.
  function automatic logic [SUM_BITS-1:0] add3(input logic [SUM_BITS-1:0] x, input logic [SUM_BITS-1:0] y, input logic [SUM_BITS-1:0] z, input logic carry);
    logic [SUM_BITS-1:0] partial_carry;
    partial_carry = ((x & y) | (x & z) | (y & z)) << 1;
    partial_carry[0] = carry;
    return (x ^ y ^ z) + partial_carry;
  endfunction

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end
    else begin
      first_valid <= take;
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  // The corner of block (bx, by) of tile (tx, ty) is
  // floor(C'/64) + A*(4*tx + bx + [A > 0]) + B*(4*ty + by + [B > 0]).
  // The terms are taken relative to block (1, 1), starting with those that
  // do not depend on the tile. A zero coefficient contributes nothing, so its
  // sign bit picks the multiple.
  for (genvar e = 0; e < 4; e++) begin : g_line
    logic signed [SUM_BITS-1:0] a;
    logic signed [SUM_BITS-1:0] c;

    assign a = SUM_BITS'(in_record.edges[e].a);
    assign c = SUM_BITS'(in_record.edges[e].c >>> BLOCK_SHIFT);
    assign column[e] = c + (a[SUM_BITS-1] ? a : a <<< 1);
  end

  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (take | rst),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_item <= in_item;
    first_column <= column;
    for (int e = 0; e < 4; e++) begin
      first_a[e] <= in_record.edges[e].a;
      first_b[e] <= in_record.edges[e].b;
    end
  end

  // Tile offsets 4*A*tx and 4*B*ty, each as a forward term and a backward
  // term, since 12 is taken as 16 - 4
  for (genvar e = 0; e < 4; e++) begin : g_tile
    logic [SUM_BITS-1:0] a;
    logic [SUM_BITS-1:0] b;
    logic [SUM_BITS-1:0] column_forward;
    logic [SUM_BITS-1:0] column_back;
    logic column_carry;
    logic [SUM_BITS-1:0] row_forward;
    logic [SUM_BITS-1:0] row_back;
    logic row_carry;
    logic [SUM_BITS-1:0] row_sum;

    assign a = SUM_BITS'(signed'(first_a[e]));
    assign b = SUM_BITS'(signed'(first_b[e]));

    always_comb begin
      column_back = '0;
      column_carry = 1'b0;
      case (first_item.tile[1:0])
        2'd0: column_forward = '0;
        2'd1: column_forward = a << 2;
        2'd2: column_forward = a << 3;
        default: begin
          column_forward = a << 4;
          column_back = ~(a << 2);
          column_carry = 1'b1;
        end
      endcase
    end

    always_comb begin
      row_back = '0;
      row_carry = 1'b0;
      case (first_item.tile[3:2])
        2'd0: row_forward = '0;
        2'd1: row_forward = b << 2;
        2'd2: row_forward = b << 3;
        default: begin
          row_forward = b << 4;
          row_back = ~(b << 2);
          row_carry = 1'b1;
        end
      endcase
    end

    assign tile_column[e] = add3(first_column[e], column_forward, column_back, column_carry);
    assign row_sum = add3(b[SUM_BITS-1] ? b : b << 1, row_forward, row_back, row_carry);
    assign tile_row[e] = row_sum[ROW_BITS-1:0];
  end

  clock_gate u_second_gate (
    .clk     (clk),
    .enable  (first_valid | rst),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_item <= first_item;
    second_column <= tile_column;
    second_row <= tile_row;
    second_a <= first_a;
    second_b <= first_b;
  end

  // Block rows: column + row + B*(by - 1). Row 0 adds the inverted B.
  for (genvar e = 0; e < 4; e++) begin : g_rows
    logic [SUM_BITS-1:0] b;
    logic [SUM_BITS-1:0] row;

    assign b = SUM_BITS'(signed'(second_b[e]));
    assign row = SUM_BITS'(signed'(second_row[e]));
    assign rows[e][0] = add3(second_column[e], row, ~b, 1'b1);
    assign rows[e][1] = second_column[e] + row;
    assign rows[e][2] = add3(second_column[e], row, b, 1'b0);
    assign rows[e][3] = add3(second_column[e], row, b << 1, 1'b0);
  end

  clock_gate u_third_gate (
    .clk     (clk),
    .enable  (second_valid | rst),
    .scan_en (scan_en),
    .gclk    (third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_item <= second_item;
    third_rows <= rows;
    third_a <= second_a;
  end

  // Sixteen blocks against four edges: block column bx adds A*(bx - 1)
  for (genvar e = 0; e < 4; e++) begin : g_test
    logic signed [SUM_BITS-1:0] a;

    assign a = SUM_BITS'(signed'(third_a[e]));

    for (genvar by = 0; by < 4; by++) begin : g_row
      logic signed [SUM_BITS-1:0] row_value;
      logic signed [SUM_BITS-1:0] value_0;
      logic signed [SUM_BITS-1:0] value_2;
      logic signed [SUM_BITS-1:0] value_3;

      assign row_value = signed'(third_rows[e][by]);
      assign value_0 = row_value - a;
      assign value_2 = row_value + a;
      assign value_3 = row_value + (a <<< 1);

      assign negative[e][4 * by] = value_0[SUM_BITS-1];
      assign negative[e][4 * by + 1] = row_value[SUM_BITS-1];
      assign negative[e][4 * by + 2] = value_2[SUM_BITS-1];
      assign negative[e][4 * by + 3] = value_3[SUM_BITS-1];
    end
  end

  assign blocks = third_item.none ? '0 : ~(negative[0] | negative[1] | negative[2] | negative[3]);

  assign entry.slot = third_item.slot;
  assign entry.tile = third_item.tile;
  assign entry.blocks = blocks;
  assign entry.last = third_item.last;

  // Entry queue. Every tested item is written at the tail, and the tail
  // moves past it a cycle later if it is kept. Taking that decision from
  // registers keeps the block tests off the pointer logic.
  always_ff @(posedge clk) begin
    tested_last <= third_item.last;
    tested_blocks <= blocks;
  end

  assign pending = tested_valid & (tested_last | (tested_blocks != '0));
  assign write_slot = pending ? next_index(write_index) : write_index;
  assign occupancy = stored + INDEX_BITS'(pending);
  assign out_valid = occupancy != '0;
  assign out_entry = queue[read_index];
  assign pop = out_valid & out_ready;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    list_entry_t slot_entry;

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  ((third_valid & (write_slot == slot)) | rst),
      .scan_en (scan_en),
      .gclk    (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      slot_entry <= entry;
    end

    assign queue[slot] = slot_entry;
  end

  // Slots after this edge, counting every item in flight as kept
  assign reserved = occupancy - INDEX_BITS'(pop) + INDEX_BITS'(third_valid) + INDEX_BITS'(second_valid) + INDEX_BITS'(first_valid) + INDEX_BITS'(take);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
      tested_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      write_index <= write_slot;
      read_index <= pop ? next_index(read_index) : read_index;
      stored <= occupancy - INDEX_BITS'(pop);
      tested_valid <= third_valid;
      in_ready <= reserved < INDEX_BITS'(QUEUE_DEPTH);
    end
  end

  assign busy = first_valid | second_valid | third_valid | tested_valid | out_valid;

endmodule
