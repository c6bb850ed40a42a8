// Fine stage arithmetic of one edge, from the line record to the sample tests of a 4x4 block
//
// Values are taken at the centre of pixel (2, 2) of a 4x4 block, in eighths of a pixel. Every
// sample lies a multiple of 8 plus a per-sample term away, so each sample slot is divided by 8
// once per 8x8 block, and the tests add only -2 to +1 times A and B. A value is cut to the bits
// that the offsets still to come can change. The bits above are kept one stage longer, where a
// flag is formed from them that forces the value's sign onto the tests. The four 4x4 block tests
// are registered with the base values, so the sub stage knows an 8x8 block's survivors on entry.
module fine_edge
  import line_coverage_pkg::*;
(
  input  logic line_clk,
  input  logic corner_clk,
  input  logic base_clk,
  input  logic sub_clk,
  input  logic sample_clk,
  input  logic select_clk,
  input  edge_t record_edge,
  input  logic [1:0] corner_samples,
  input  logic [3:0] pick_column,
  input  logic [3:0] pick_row,
  input  logic [3:0] select_next,
  input  logic select_base,
  input  logic sub_half,
  output logic [3:0] accept,
  output logic [4*FINE_WIDTH-1:0] pass
);

  localparam int ROWS = FINE_WIDTH / 4;

  // Three to two compression of unsigned vectors
  function automatic logic [67:0] compress(logic [33:0] x, logic [33:0] y, logic [33:0] z);
    logic [33:0] sum;
    logic [33:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {sum, carry[32:0], 1'b0};
  endfunction

  // Line edge, with A + B added as it is read
  logic signed [COEF_BITS-1:0] line_a;
  logic signed [COEF_BITS-1:0] line_b;
  logic signed [CONST_BITS-1:0] line_c;
  logic signed [COEF_BITS:0] line_sum;

  always_ff @(posedge line_clk) begin
    line_a <= record_edge.a;
    line_b <= record_edge.b;
    line_c <= record_edge.c;
    line_sum <= record_edge.a + record_edge.b;
  end

  // Corner: A*u + B*v of the 8x8 block in units of 64, kept in carry-save form. Each partial
  // product has its sign bit flipped, which adds 2^30 and makes it non-negative, so the two
  // vectors sum exactly to A*u + B*v + 2^33 in 34 bits.
  logic [33:0] part [8];
  logic [67:0] level_1a;
  logic [67:0] level_1b;
  logic [67:0] level_2a;
  logic [67:0] level_2b;
  logic [67:0] level_3;
  logic [67:0] level_4;
  logic [COEF_BITS-2:0] a_positive;
  logic [COEF_BITS-2:0] b_positive;

  logic [33:0] corner_partial;
  logic [33:0] corner_carry;
  logic [33:0] corner_reject;
  logic signed [39:0] corner_centre;
  logic signed [COEF_BITS:0] corner_sum;
  logic signed [COEF_BITS-1:0] corner_a;
  logic signed [COEF_BITS-1:0] corner_b;

  for (genvar k = 0; k < 4; k++) begin : g_part
    logic signed [30:0] column_part;
    logic signed [30:0] row_part;

    assign column_part = pick_column[k] ? (31'(line_a) <<< k) : '0;
    assign row_part = pick_row[k] ? (31'(line_b) <<< k) : '0;
    assign part[k] = {3'b000, ~column_part[30], column_part[29:0]};
    assign part[k+4] = {3'b000, ~row_part[30], row_part[29:0]};
  end

  assign level_1a = compress(part[0], part[1], part[2]);
  assign level_1b = compress(part[3], part[4], part[5]);
  assign level_2a = compress(level_1a[67:34], level_1a[33:0], level_1b[67:34]);
  assign level_2b = compress(level_1b[33:0], part[6], part[7]);
  assign level_3 = compress(level_2a[67:34], level_2a[33:0], level_2b[67:34]);
  assign level_4 = compress(level_3[67:34], level_3[33:0], level_2b[33:0]);

  assign a_positive = line_a[COEF_BITS-1] ? '0 : line_a[COEF_BITS-2:0];
  assign b_positive = line_b[COEF_BITS-1] ? '0 : line_b[COEF_BITS-2:0];

  // The reject constant is floor(C'/32) + A*[A > 0] + B*[B > 0], the reject corner in units of 32,
  // and the centre constant C' + 20A + 20B. The reject sums are taken modulo 2^34, where the doubled
  // 2^33 of the carry-save sum vanishes and every value still fits. The centre constant takes it back.
  always_ff @(posedge corner_clk) begin
    corner_partial <= level_4[67:34];
    corner_carry <= level_4[33:0];
    corner_reject <= 34'(line_c >>> 5) + 34'(a_positive) + 34'(b_positive);
    corner_centre <= line_c + (line_sum <<< 4) + (line_sum <<< 2) - (40'sd1 <<< 39);
    corner_sum <= line_sum;
    corner_a <= line_a;
    corner_b <= line_b;
  end

  // Base: centre value of pixel (2, 2) of the first 4x4 block, and the four 4x4 block tests.
  // Block sub = 2*sy + sx adds sx*A + sy*B to the reject value, after one shared 3:2 step.
  logic [67:0] reject_level;
  logic [67:0] reject_sub [1:3];
  logic [33:0] reject_term [1:3];
  logic [33:0] reject_value [4];
  logic [39:0] centre_full;
  logic signed [COEF_BITS+1:0] first_term;

  logic signed [32:0] base_centre;
  logic [6:0] base_centre_top;
  logic signed [COEF_BITS+1:0] base_first;
  logic signed [COEF_BITS+1:0] base_second;
  logic signed [COEF_BITS:0] base_sum;
  logic signed [COEF_BITS-1:0] base_a;
  logic signed [COEF_BITS-1:0] base_b;

  assign reject_level = compress({corner_partial[32:0], 1'b0}, {corner_carry[32:0], 1'b0}, corner_reject);
  assign reject_term[1] = 34'(corner_a);
  assign reject_term[2] = 34'(corner_b);
  assign reject_term[3] = 34'(corner_sum);
  assign reject_value[0] = reject_level[67:34] + reject_level[33:0];

  for (genvar sub = 1; sub < 4; sub++) begin : g_reject
    assign reject_sub[sub] = compress(reject_level[67:34], reject_level[33:0], reject_term[sub]);
    assign reject_value[sub] = reject_sub[sub][67:34] + reject_sub[sub][33:0];
  end

  assign centre_full = {corner_partial, 6'b0} + {corner_carry, 6'b0} + corner_centre;

  // Sample slots add +first, +second, -first, -second: 3A+B and 3B-A at 4x, 2A+2B in slots 0 and 2 at 2x
  always_comb begin
    if (corner_samples[1]) begin
      first_term = (corner_a <<< 1) + corner_sum;
    end
    else if (corner_samples[0]) begin
      first_term = corner_sum <<< 1;
    end
    else begin
      first_term = '0;
    end
  end

  always_ff @(posedge base_clk) begin
    for (int sub = 0; sub < 4; sub++) begin
      accept[sub] <= ~reject_value[sub][33];
    end
    base_centre <= centre_full[32:0];
    base_centre_top <= centre_full[39:33];
    base_first <= first_term;
    base_second <= (corner_b <<< 2) - corner_sum;
    base_sum <= corner_sum;
    base_a <= corner_a;
    base_b <= corner_b;
  end

  // Sub: per-slot value of the 8x8 block's first 4x4 block, divided by 8
  logic signed [34:0] slot_full [4];

  logic signed [29:0] sub_value [4];
  logic [1:0] sub_top [4];
  logic sub_force;
  logic sub_negative;
  logic signed [COEF_BITS:0] sub_sum;
  logic signed [COEF_BITS-1:0] sub_a;
  logic signed [COEF_BITS-1:0] sub_b;
  logic centre_force;

  assign slot_full[0] = base_centre + base_first;
  assign slot_full[1] = base_centre + base_second;
  assign slot_full[2] = base_centre - base_first;
  assign slot_full[3] = base_centre - base_second;

  assign centre_force = {base_centre_top, base_centre[32]} != {8{base_centre_top[6]}};

  always_ff @(posedge sub_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      sub_value[slot] <= slot_full[slot][32:3];
      sub_top[slot] <= slot_full[slot][34:33];
    end
    sub_force <= centre_force;
    sub_negative <= base_centre_top[6];
    sub_sum <= base_sum;
    sub_a <= base_a;
    sub_b <= base_b;
  end

  // Offset of the 4x4 block in issue: A, B or A + B for blocks 1 to 3, from the base stage's
  // values as an 8x8 block enters the sub stage and from the sub stage's own after that
  logic signed [COEF_BITS:0] select_offset;
  logic signed [COEF_BITS:0] sub_offset;

  always_comb begin
    if (select_base) begin
      select_offset = ({(COEF_BITS+1){select_next[1]}} & (COEF_BITS+1)'(base_a))
                    | ({(COEF_BITS+1){select_next[2]}} & (COEF_BITS+1)'(base_b))
                    | ({(COEF_BITS+1){select_next[3]}} & base_sum);
    end
    else begin
      select_offset = ({(COEF_BITS+1){select_next[1]}} & (COEF_BITS+1)'(sub_a))
                    | ({(COEF_BITS+1){select_next[2]}} & (COEF_BITS+1)'(sub_b))
                    | ({(COEF_BITS+1){select_next[3]}} & sub_sum);
    end
  end

  always_ff @(posedge select_clk) begin
    sub_offset <= select_offset;
  end

  // Sample: add 4 times the offset of the issued 4x4 block, and register the pixel offsets of
  // the rows under test
  logic signed [31:0] sample_full [4];

  logic [3:0] value_force;
  logic [3:0] value_negative;

  logic signed [28:0] sample_value [4];
  logic [2:0] sample_top [4];
  logic [3:0] sample_force;
  logic [3:0] sample_negative;

  // Pixel offsets of the rows under test. Each offset (row - 2)*B + (column - 2)*A is formed from
  // a positive term, complemented where it is subtracted. The row pair is known in the sub stage,
  // so the offsets are picked and complemented ahead of the register, and each test adds one
  // register to another with no select in between.
  localparam int OFFSET_BITS = COEF_BITS + 2;

  logic signed [COEF_BITS:0] sub_difference;
  logic signed [OFFSET_BITS-1:0] sub_a_plus_two_b;
  logic signed [OFFSET_BITS-1:0] sub_two_a_plus_b;
  logic signed [OFFSET_BITS-1:0] sub_a_minus_two_b;
  logic signed [OFFSET_BITS-1:0] sub_two_a_minus_b;

  assign sub_difference = sub_a - sub_b;
  assign sub_a_plus_two_b = sub_a + (sub_b <<< 1);
  assign sub_two_a_plus_b = (sub_a <<< 1) + sub_b;
  assign sub_a_minus_two_b = sub_a - (sub_b <<< 1);
  assign sub_two_a_minus_b = (sub_a <<< 1) - sub_b;

  logic [OFFSET_BITS-1:0] sample_offset [ROWS][4];
  logic sample_negate [ROWS][4];

  for (genvar r = 0; r < ROWS; r++) begin : g_offset_row
    logic [1:0] row;

    if (ROWS == 4) begin : g_full
      assign row = 2'(r);
    end
    else begin : g_half
      assign row = {sub_half, 1'(r)};
    end

    for (genvar column = 0; column < 4; column++) begin : g_offset_column
      logic signed [OFFSET_BITS-1:0] offset;
      logic negate;

      always_comb begin
        unique case ({row, 2'(column)})
          4'b00_00: offset = OFFSET_BITS'(sub_sum) <<< 1;
          4'b00_01: offset = sub_a_plus_two_b;
          4'b00_10: offset = OFFSET_BITS'(sub_b) <<< 1;
          4'b00_11: offset = sub_a_minus_two_b;
          4'b01_00: offset = sub_two_a_plus_b;
          4'b01_01: offset = OFFSET_BITS'(sub_sum);
          4'b01_10: offset = OFFSET_BITS'(sub_b);
          4'b01_11: offset = OFFSET_BITS'(sub_difference);
          4'b10_00: offset = OFFSET_BITS'(sub_a) <<< 1;
          4'b10_01: offset = OFFSET_BITS'(sub_a);
          4'b10_10: offset = '0;
          4'b10_11: offset = OFFSET_BITS'(sub_a);
          4'b11_00: offset = sub_two_a_minus_b;
          4'b11_01: offset = OFFSET_BITS'(sub_difference);
          4'b11_10: offset = OFFSET_BITS'(sub_b);
          default: offset = OFFSET_BITS'(sub_sum);
        endcase
      end

      assign negate = row[1] ? (column < 2) : (column != 3);

      always_ff @(posedge sample_clk) begin
        sample_offset[r][column] <= offset ^ {OFFSET_BITS{negate}};
        sample_negate[r][column] <= negate;
      end
    end
  end

  // The sample add is split into 8-bit blocks, each summed for both carries in, with the block
  // carries formed from kept generate and propagate nets, so that synthesis maps each block on its
  // own and picks a block's sum with one select.
  logic [31:0] sample_addend;

  assign sample_addend = 32'(sub_offset) <<< 2;

  for (genvar slot = 0; slot < 4; slot++) begin : g_sample
    logic [31:0] augend;
    (* keep *) logic [3:0] block_generate;
    (* keep *) logic [3:0] block_propagate;
    logic [4:0] block_carry;

    assign augend = 32'(sub_value[slot]);
    assign block_carry[0] = 1'b0;
    for (genvar block = 0; block < 4; block++) begin : g_block
      (* keep *) logic [8:0] sum_zero;
      (* keep *) logic [7:0] sum_one;

      assign sum_zero = {1'b0, augend[8*block +: 8]} + {1'b0, sample_addend[8*block +: 8]};
      assign sum_one = sum_zero[7:0] + 8'd1;
      assign block_generate[block] = sum_zero[8];
      assign block_propagate[block] = &(augend[8*block +: 8] ^ sample_addend[8*block +: 8]);
      assign block_carry[block + 1] = block_generate[block] | (block_propagate[block] & block_carry[block]);
      assign sample_full[slot][8*block +: 8] = block_carry[block] ? sum_one : sum_zero[7:0];
    end
    assign value_force[slot] = sub_force | ({sub_top[slot], sub_value[slot][29]} != {3{sub_top[slot][1]}});
    assign value_negative[slot] = sub_force ? sub_negative : sub_top[slot][1];
  end

  always_ff @(posedge sample_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      sample_value[slot] <= sample_full[slot][28:0];
      sample_top[slot] <= sample_full[slot][31:29];
      sample_force[slot] <= value_force[slot];
      sample_negative[slot] <= value_negative[slot];
    end
  end

  // Tests: a sample passes when its value plus (row - 2)*B + (column - 2)*A is not negative.
  // A subtracted offset is added as its complement with a carry in the extra low bit.
  logic [3:0] slot_force;
  logic [3:0] slot_negative;

  for (genvar slot = 0; slot < 4; slot++) begin : g_force
    assign slot_force[slot] = sample_force[slot] | ({sample_top[slot], sample_value[slot][28]} != {4{sample_top[slot][2]}});
    assign slot_negative[slot] = sample_force[slot] ? sample_negative[slot] : sample_top[slot][2];
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_test_row
    for (genvar column = 0; column < 4; column++) begin : g_test_column
      logic [29:0] offset;

      assign offset = 30'(signed'(sample_offset[r][column]));

      // The test needs only the sign of value + offset (+ 1 where the offset is subtracted), bit
      // 29 of a 30-bit add. Its carry is formed from the generate and propagate of four blocks,
      // kept as nets so that synthesis maps each block on its own and the carry crosses a block
      // in one gate.
      for (genvar slot = 0; slot < 4; slot++) begin : g_test_slot
        logic [29:0] value;
        (* keep *) logic [3:0] block_generate;
        (* keep *) logic [3:0] block_propagate;
        logic [4:0] block_carry;
        logic sign;

        assign value = 30'(sample_value[slot]);
        for (genvar block = 0; block < 4; block++) begin : g_block
          localparam int LOW = 8 * block;
          localparam int WIDTH = block < 3 ? 8 : 5;
          logic [WIDTH:0] block_sum;

          assign block_sum = {1'b0, value[LOW +: WIDTH]} + {1'b0, offset[LOW +: WIDTH]};
          assign block_generate[block] = block_sum[WIDTH];
          assign block_propagate[block] = &(value[LOW +: WIDTH] ^ offset[LOW +: WIDTH]);
          assign block_carry[block + 1] = block_generate[block] | (block_propagate[block] & block_carry[block]);
        end
        assign block_carry[0] = sample_negate[r][column];
        assign sign = value[29] ^ offset[29] ^ block_carry[4];
        assign pass[4*(4*r+column)+slot] = slot_force[slot] ? ~slot_negative[slot] : ~sign;
      end
    end
  end

endmodule
