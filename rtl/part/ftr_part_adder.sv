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
  localparam int SPLIT = LEVELS / 2;

  // one prefix level: each bit with that level's bit set takes in the group below it
  function automatic logic [2*WIDTH-1:0] prefix_level(input logic [WIDTH-1:0] p, input logic [WIDTH-1:0] g,
                                                      input int level);
    logic [WIDTH-1:0] next_p;
    logic [WIDTH-1:0] next_g;
    next_p = p;
    next_g = g;
    for (int i = 0; i < WIDTH; i++) begin
      if (((i >> level) & 1) == 1) begin
        next_g[i] = g[i] | (p[i] & g[((i >> level) << level) - 1]);
        next_p[i] = p[i] & p[((i >> level) << level) - 1];
      end
    end
    return {next_p, next_g};
  endfunction

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_p;
  logic [WIDTH-1:0] group_g;
  logic [WIDTH-1:0] carry;

  // The block signals after the lower levels are kept as mapping boundaries. Without them the
  // mapper's area recovery folds the prefix tree into a ripple chain, which was the slowest
  // path of the partition.
  (* keep *) logic [WIDTH-1:0] block_p;
  (* keep *) logic [WIDTH-1:0] block_g;

  assign propagate    = a ^ b;
  assign generate_bit = a & b;

  // lower levels, bit 0 folding in the carry-in so every group generate is a carry
  always_comb begin
    block_p    = propagate;
    block_g    = generate_bit;
    block_g[0] = generate_bit[0] | (propagate[0] & carry_in);
    for (int level = 0; level < SPLIT; level++) begin
      {block_p, block_g} = prefix_level(block_p, block_g, level);
    end
  end

  // upper levels
  always_comb begin
    group_p = block_p;
    group_g = block_g;
    for (int level = SPLIT; level < LEVELS; level++) begin
      {group_p, group_g} = prefix_level(group_p, group_g, level);
    end
    carry = {group_g[WIDTH-2:0], carry_in};
  end

  assign sum = propagate ^ carry;

endmodule
