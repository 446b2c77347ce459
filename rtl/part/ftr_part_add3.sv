// Three-operand adder: one row of 3:2 compressors and a parallel-prefix adder, modulo 2^WIDTH
module ftr_part_add3 #(
  parameter int WIDTH = 35
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [WIDTH-1:0] z,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;

  assign partial_sum   = x ^ y ^ z;
  assign partial_carry = ((x & y) | (x & z) | (y & z)) << 1;

  ftr_part_adder #(.WIDTH(WIDTH)) u_adder (
    .a       (partial_sum),
    .b       (partial_carry),
    .carry_in(1'b0),
    .sum     (sum)
  );

endmodule
