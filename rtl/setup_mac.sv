// Multiply-accumulate over two consecutive cycles: the first product restarts the
// sum from START, the second is added shifted left by SHIFT. The carry-save
// product is registered and then added in, so a result follows its first
// operand by three cycles. With NEGATE set, the sum stays in carry-save form and
// a fourth cycle adds it out twice, to the result and to its negation.
module setup_mac #(
  parameter int A_BITS = 25,
  parameter int DIGITS = 13,
  parameter int P_BITS = 50,
  parameter int SHIFT = 0,
  parameter logic [P_BITS-1:0] START = '0,
  parameter bit NEGATE = 1'b0
) (
  input  logic clk,
  input  logic first,
  input  logic signed [A_BITS-1:0] a,
  input  logic [DIGITS-1:0] one,
  input  logic [DIGITS-1:0] two,
  input  logic [DIGITS-1:0] negative,
  output logic [P_BITS-1:0] acc,
  output logic [P_BITS-1:0] acc_negated
);

  // The multiplier's constant, taken out once for each of the two products
  function automatic logic [P_BITS-1:0] row_bias();
    logic [P_BITS-1:0] bias;
    bias = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (A_BITS + 2 * i < P_BITS) begin
        bias = bias + (P_BITS'(1) << (A_BITS + 2 * i));
      end
    end
    return bias;
  endfunction

  localparam logic [P_BITS-1:0] BIAS = row_bias();
  localparam logic [P_BITS-1:0] BASE = START - BIAS - (BIAS << SHIFT);

  logic [P_BITS-1:0] sum;
  logic [P_BITS-1:0] carry;

  setup_multiplier #(
    .A_BITS (A_BITS),
    .DIGITS (DIGITS),
    .P_BITS (P_BITS)
  ) u_multiplier (
    .a        (a),
    .one      (one),
    .two      (two),
    .negative (negative),
    .sum      (sum),
    .carry    (carry)
  );

  // Carry-save product, the second one shifted
  logic [P_BITS-1:0] addend_sum;
  logic [P_BITS-1:0] addend_carry;
  logic restart;

  always_ff @(posedge clk) begin
    addend_sum <= first ? sum : sum << SHIFT;
    addend_carry <= first ? carry : carry << SHIFT;
    restart <= first;
  end

  if (!NEGATE) begin : direct
    // Accumulate through one carry-save step and an adder
    logic [P_BITS-1:0] base;
    logic [P_BITS-1:0] merged_sum;
    logic [P_BITS-1:0] merged_carry;

    assign base = restart ? BASE : acc;
    assign merged_sum = base ^ addend_sum ^ addend_carry;
    assign merged_carry = ((base & addend_sum) | (base & addend_carry) | (addend_sum & addend_carry)) << 1;

    always_ff @(posedge clk) begin
      acc <= merged_sum + merged_carry;
    end

    assign acc_negated = '0;
  end
  else begin : split
    // Carry-save accumulator. Bit 0 of its carry word is free and is set on
    // every step, which makes the negation below a plain addition; the base
    // takes the two extra units back out.
    localparam logic [P_BITS-1:0] SPLIT_BASE = BASE - P_BITS'(2);

    logic [P_BITS-1:0] held_sum;
    logic [P_BITS-1:0] held_carry;
    logic [P_BITS-1:0] x;
    logic [P_BITS-1:0] y;
    logic [P_BITS-1:0] first_sum;
    logic [P_BITS-1:0] first_carry;
    logic [P_BITS-1:0] second_sum;
    logic [P_BITS-1:0] second_carry;

    assign x = restart ? SPLIT_BASE : held_sum;
    assign y = restart ? '0 : held_carry;
    assign first_sum = x ^ y ^ addend_sum;
    assign first_carry = ((x & y) | (x & addend_sum) | (y & addend_sum)) << 1;
    assign second_sum = first_sum ^ first_carry ^ addend_carry;
    assign second_carry = (((first_sum & first_carry) | (first_sum & addend_carry) | (first_carry & addend_carry)) << 1) | P_BITS'(1);

    always_ff @(posedge clk) begin
      held_sum <= second_sum;
      held_carry <= second_carry;
    end

    // Sum and negation: -(s + c) = ~s + ~c + 2, and ~c has bit 0 clear
    logic [P_BITS:0] negated_total;

    assign negated_total = {~held_sum, 1'b1} + {~held_carry[P_BITS-1:1], 2'b11};

    always_ff @(posedge clk) begin
      acc <= held_sum + held_carry;
      acc_negated <= negated_total[P_BITS:1];
    end
  end

endmodule
