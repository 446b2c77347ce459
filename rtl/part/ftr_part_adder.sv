// Sklansky parallel-prefix adder, modulo 2^WIDTH
module ftr_part_adder #(
  parameter int WIDTH = 35
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_p [LEVELS+1];
  logic [WIDTH-1:0] group_g [LEVELS+1];
  logic [WIDTH-1:0] carry;

  assign propagate    = a ^ b;
  assign generate_bit = a & b;

  // Bit 0 folds in the carry-in, so every group generate is a carry into the next bit.
  always_comb begin
    group_p[0]    = propagate;
    group_g[0]    = generate_bit;
    group_g[0][0] = generate_bit[0] | (propagate[0] & carry_in);
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_g[level+1][i] = group_g[level][i] | (group_p[level][i] & group_g[level][((i >> level) << level) - 1]);
          group_p[level+1][i] = group_p[level][i] & group_p[level][((i >> level) << level) - 1];
        end else begin
          group_g[level+1][i] = group_g[level][i];
          group_p[level+1][i] = group_p[level][i];
        end
      end
    end
    carry = {group_g[LEVELS][WIDTH-2:0], carry_in};
  end

  assign sum = propagate ^ carry;

endmodule
