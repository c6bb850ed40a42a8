// Booth partial products of a signed operand, reduced to a carry-save pair
// modulo 2^P_BITS. The rows carry no sign extension: each row's sign bit is
// inverted instead, which adds the sum of 2^(A_BITS+2i) over the rows, and the
// caller takes that constant out. The +1 of a negated row is placed in the free
// low bits of the next row, so the top digit must not be negative.
module setup_multiplier #(
  parameter int A_BITS = 25,
  parameter int DIGITS = 13,
  parameter int P_BITS = 50
) (
  input  logic signed [A_BITS-1:0] a,
  input  logic [DIGITS-1:0] one,
  input  logic [DIGITS-1:0] two,
  input  logic [DIGITS-1:0] negative,
  output logic [P_BITS-1:0] sum,
  output logic [P_BITS-1:0] carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int rows;
    rows = DIGITS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Partial products
  logic [P_BITS-1:0] products [DIGITS];

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [A_BITS:0] magnitude;
    logic [A_BITS:0] term;
    logic [P_BITS-1:0] row;

    assign magnitude = one[i] ? (A_BITS+1)'(a) : two[i] ? {a, 1'b0} : '0;
    assign term = magnitude ^ {(A_BITS+1){negative[i]}};

    if (i == 0) begin : lowest
      assign row = P_BITS'({~term[A_BITS], term[A_BITS-1:0]});
    end
    else begin : upper
      assign row = (P_BITS'({~term[A_BITS], term[A_BITS-1:0]}) << (2 * i)) | (P_BITS'(negative[i-1]) << (2 * i - 2));
    end

    assign products[i] = row;
  end

  // Carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT = rows_after(level + 1);

    logic [P_BITS-1:0] rows_in [DIGITS];
    logic [P_BITS-1:0] rows_out [DIGITS];

    if (level == 0) begin : first
      assign rows_in = products;
    end
    else begin : later
      assign rows_in = tree[level-1].rows_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : adder
      logic [P_BITS-1:0] x;
      logic [P_BITS-1:0] y;
      logic [P_BITS-1:0] z;

      assign x = rows_in[3*g];
      assign y = rows_in[3*g+1];
      assign z = rows_in[3*g+2];
      assign rows_out[2*g] = x ^ y ^ z;
      assign rows_out[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : pass
      assign rows_out[r-GROUPS] = rows_in[r];
    end

    for (genvar r = LEFT; r < DIGITS; r++) begin : unused
      assign rows_out[r] = '0;
    end
  end

  assign sum = tree[LEVELS-1].rows_out[0];
  assign carry = tree[LEVELS-1].rows_out[1];

endmodule
