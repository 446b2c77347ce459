// Eighteen 35-bit rows to sum and carry through six levels of 3:2 compressors
module ftr_part_csa_tree (
  input  logic [34:0] rows [18],
  output logic [34:0] sum,
  output logic [34:0] carry
);

  logic [34:0] level1 [12];
  logic [34:0] level2 [8];
  logic [34:0] level3 [6];
  logic [34:0] level4 [4];
  logic [34:0] level5 [3];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      level1[2*i]   = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
      level1[2*i+1] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2]) | (rows[3*i+1] & rows[3*i+2])) << 1;
    end

    for (int i = 0; i < 4; i++) begin
      level2[2*i]   = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      level2[2*i+1] = ((level1[3*i] & level1[3*i+1]) | (level1[3*i] & level1[3*i+2]) | (level1[3*i+1] & level1[3*i+2])) << 1;
    end

    for (int i = 0; i < 2; i++) begin
      level3[2*i]   = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
      level3[2*i+1] = ((level2[3*i] & level2[3*i+1]) | (level2[3*i] & level2[3*i+2]) | (level2[3*i+1] & level2[3*i+2])) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int i = 0; i < 2; i++) begin
      level4[2*i]   = level3[3*i] ^ level3[3*i+1] ^ level3[3*i+2];
      level4[2*i+1] = ((level3[3*i] & level3[3*i+1]) | (level3[3*i] & level3[3*i+2]) | (level3[3*i+1] & level3[3*i+2])) << 1;
    end

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    level5[2] = level4[3];

    sum   = level5[0] ^ level5[1] ^ level5[2];
    carry = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
  end

endmodule
