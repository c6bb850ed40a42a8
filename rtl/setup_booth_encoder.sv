// Radix-4 Booth digits of an unsigned operand, so the top digit is never negative
module setup_booth_encoder #(
  parameter int B_BITS = 24,
  parameter int DIGITS = B_BITS / 2 + 1
) (
  input  logic [B_BITS-1:0] b,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] negative
);

  logic [2*DIGITS:0] b_ext;

  assign b_ext = {(2*DIGITS)'(b), 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [2:0] bits;

    assign bits = b_ext[2*i+2:2*i];
    assign one[i] = bits[1] ^ bits[0];
    assign two[i] = (bits == 3'b100) | (bits == 3'b011);
    assign negative[i] = bits[2];
  end

endmodule
