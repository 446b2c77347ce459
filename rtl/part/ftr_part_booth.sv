// Radix-4 Booth recoding of a 16-bit multiplier operand, eight digits of {neg, two, one}
module ftr_part_booth (
  input  logic [15:0] value,
  input  logic        negate,
  output logic [7:0]  one,
  output logic [7:0]  two,
  output logic [7:0]  neg
);

  logic [16:0] bits;

  assign bits = {value, 1'b0};

  // Flipping the sign bit negates a digit; for a zero digit the row and its correction bit
  // still sum to zero modulo the product width.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      one[j] = bits[2*j+1] ^ bits[2*j];
      two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      neg[j] = bits[2*j+2] ^ negate;
    end
  end

endmodule
