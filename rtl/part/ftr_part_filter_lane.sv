// Filter lane of the second multiplier, a copy of the datapath's filter path without the butterfly.
// It captures Z(k) and Z(-k), multiplies Xs by Wx and Ys by Wy in consecutive cycles, adds P0 and
// rounds, with the same stages and latency as the first lane. Results are kept per class of the
// pair's words, so that a class can be written while the other class's pair is computed.
module ftr_part_filter_lane (
  input  logic                          clk,
  input  logic                          rst_n,
  input  ftr_part_pkg::filter_command_t command,
  input  logic                          first,
  input  logic                          weight_load,
  input  logic [63:0]                   weight_data,
  input  logic [3:0][31:0]              rdata,
  output logic [1:0][31:0]              result,
  output logic [1:0][31:0]              result_conj
);

  import ftr_pkg::*;
  import ftr_part_pkg::*;

  localparam int W = 35;
  localparam int FS = FILTER_SHIFT_FIRST;
  localparam int FL = FILTER_SHIFT_LATER;
  localparam int KEEP = W - FL;

  // command delay to the cycle the read data is valid
  filter_command_t command_d1;
  filter_command_t command_d2;
  filter_command_t command_d3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_d1 <= '0;
      command_d2 <= '0;
      command_d3 <= '0;
    end else begin
      command_d1 <= command;
      command_d2 <= command_d1;
      command_d3 <= command_d2;
    end
  end

  // operand capture
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic        class_a;
  logic        cap_filter_x;
  logic        cap_conj_y;

  always_ff @(posedge clk) begin
    if (command_d3.take_a) begin
      word_a  <= rdata[command_d3.bank];
      class_a <= command_d3.bank[1];
    end
    if (command_d3.take_b) begin
      word_b     <= command_d3.self_pair ? word_a : rdata[command_d3.bank];
      cap_conj_y <= command_d3.conj_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_filter_x <= 1'b0;
    end else begin
      cap_filter_x <= command_d3.take_b;
    end
  end

  // Result classes and P0 tap of a pair, carried to the rounding stage. A pair whose words lie
  // in different classes has its P0 read two cycles earlier and loads both result classes.
  logic       class_b;
  logic [2:0] pair_info [5];

  assign class_b = command_d3.bank[1];

  always_ff @(posedge clk) begin
    pair_info[0] <= {class_a != class_b, class_a | class_b, !class_a | !class_b};
    for (int i = 1; i < 5; i++) begin
      pair_info[i] <= pair_info[i-1];
    end
  end

  // P0 line
  logic [31:0] p0_line [6];
  logic [31:0] p0_word;

  always_ff @(posedge clk) begin
    p0_line[0] <= command_d3.take_p0 && !first ? rdata[command_d3.p0_bank] : 32'd0;
    for (int i = 1; i < 6; i++) begin
      p0_line[i] <= p0_line[i-1];
    end
  end

  assign p0_word = pair_info[4][2] ? p0_line[5] : p0_line[3];

  // weights
  logic [63:0] weight;

  always_ff @(posedge clk) begin
    if (weight_load) begin
      weight <= weight_data;
    end
  end

  // operand stage
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_im;
  logic signed [16:0] back_re;

  assign a_re = word_a[15:0];
  assign a_im = word_a[31:16];
  assign b_re = word_b[15:0];
  assign b_im = word_b[31:16];

  ftr_part_adder #(.WIDTH(17)) u_sum_re (
    .a       (17'(a_re)),
    .b       (17'(b_re)),
    .carry_in(1'b0),
    .sum     (sum_re)
  );

  ftr_part_adder #(.WIDTH(17)) u_sum_im (
    .a       (17'(a_im)),
    .b       (17'(b_im)),
    .carry_in(1'b0),
    .sum     (sum_im)
  );

  ftr_part_adder #(.WIDTH(17)) u_diff_im (
    .a       (17'(a_im)),
    .b       (~17'(b_im)),
    .carry_in(1'b1),
    .sum     (diff_im)
  );

  ftr_part_adder #(.WIDTH(17)) u_back_re (
    .a       (17'(b_re)),
    .b       (~17'(a_re)),
    .carry_in(1'b1),
    .sum     (back_re)
  );

  // multiplier operands: Xs with Wx, then Ys with Wy
  logic signed [16:0] pending_re;
  logic signed [16:0] pending_im;
  logic               pending_y;
  logic signed [16:0] operand_re;
  logic signed [16:0] operand_im;
  logic [15:0]        factor_re;
  logic [15:0]        factor_im;
  logic               factor_negate;
  logic [7:0]         booth_re_one;
  logic [7:0]         booth_re_two;
  logic [7:0]         booth_re_neg;
  logic [7:0]         booth_im_one;
  logic [7:0]         booth_im_two;
  logic [7:0]         booth_im_neg;

  always_comb begin
    if (cap_filter_x) begin
      operand_re    = sum_re;
      operand_im    = diff_im;
      factor_re     = weight[15:0];
      factor_im     = weight[31:16];
      factor_negate = 1'b0;
    end else begin
      operand_re    = pending_re;
      operand_im    = pending_im;
      factor_re     = weight[47:32];
      factor_im     = weight[63:48];
      factor_negate = cap_conj_y;
    end
  end

  ftr_part_booth u_booth_re (
    .value (factor_re),
    .negate(1'b0),
    .one   (booth_re_one),
    .two   (booth_re_two),
    .neg   (booth_re_neg)
  );

  ftr_part_booth u_booth_im (
    .value (factor_im),
    .negate(factor_negate),
    .one   (booth_im_one),
    .two   (booth_im_two),
    .neg   (booth_im_neg)
  );

  logic               product_y1;
  logic               product_valid1;
  logic signed [16:0] mul_re;
  logic signed [16:0] mul_im;
  logic [7:0]         wgt_re_one;
  logic [7:0]         wgt_re_two;
  logic [7:0]         wgt_re_neg;
  logic [7:0]         wgt_im_one;
  logic [7:0]         wgt_im_two;
  logic [7:0]         wgt_im_neg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_y      <= 1'b0;
      product_valid1 <= 1'b0;
      product_y1     <= 1'b0;
    end else begin
      pending_y      <= cap_filter_x;
      product_valid1 <= cap_filter_x || pending_y;
      product_y1     <= pending_y;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_filter_x) begin
      pending_re <= sum_im;
      pending_im <= back_re;
    end
    if (cap_filter_x || pending_y) begin
      mul_re     <= operand_re;
      mul_im     <= operand_im;
      wgt_re_one <= booth_re_one;
      wgt_re_two <= booth_re_two;
      wgt_re_neg <= booth_re_neg;
      wgt_im_one <= booth_im_one;
      wgt_im_two <= booth_im_two;
      wgt_im_neg <= booth_im_neg;
    end
  end

  // multiply to carry-save
  logic [W-1:0] product_sum_re;
  logic [W-1:0] product_carry_re;
  logic [W-1:0] product_sum_im;
  logic [W-1:0] product_carry_im;

  ftr_part_cmul u_cmul (
    .m_re    (mul_re),
    .m_im    (mul_im),
    .re_one  (wgt_re_one),
    .re_two  (wgt_re_two),
    .re_neg  (wgt_re_neg),
    .im_one  (wgt_im_one),
    .im_two  (wgt_im_two),
    .im_neg  (wgt_im_neg),
    .sum_re  (product_sum_re),
    .carry_re(product_carry_re),
    .sum_im  (product_sum_im),
    .carry_im(product_carry_im)
  );

  logic         product_y2;
  logic [W-1:0] sum2_re;
  logic [W-1:0] carry2_re;
  logic [W-1:0] sum2_im;
  logic [W-1:0] carry2_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_y2 <= 1'b0;
    end else begin
      product_y2 <= product_y1;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid1) begin
      sum2_re   <= product_sum_re;
      carry2_re <= product_carry_re;
      sum2_im   <= product_sum_im;
      carry2_im <= product_carry_im;
    end
  end

  // accumulate Q = Wx Xs + Wy Ys
  logic         product_y3;
  logic [W-1:0] q_re;
  logic [W-1:0] q_im;
  logic [W-1:0] next_q_re;
  logic [W-1:0] next_q_im;

  ftr_part_add3 #(.WIDTH(W)) u_add_re (
    .x  (product_y2 ? q_re : W'(0)),
    .y  (sum2_re),
    .z  (carry2_re),
    .sum(next_q_re)
  );

  ftr_part_add3 #(.WIDTH(W)) u_add_im (
    .x  (product_y2 ? q_im : W'(0)),
    .y  (sum2_im),
    .z  (carry2_im),
    .sum(next_q_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_y3 <= 1'b0;
    end else begin
      product_y3 <= product_y2;
    end
  end

  always_ff @(posedge clk) begin
    q_re <= next_q_re;
    q_im <= next_q_im;
  end

  // P0 and symmetric rounding, as in the first lane
  localparam logic [W-1:0] HALF_FIRST = W'(1) << (FS - 1);
  localparam logic [W-1:0] HALF_LATER = W'(1) << (FL - 1);
  localparam logic [W-1:0] UNIT_LATER = W'(1) << FL;

  logic [W-1:0] p0_scaled_re;
  logic [W-1:0] p0_scaled_im;
  logic [W-1:0] p0_negated_im;
  logic         q_im_positive;
  logic [W-1:0] round_re;
  logic [W-1:0] round_im;
  logic [W-1:0] round_neg_im;
  logic [W-1:0] filter_sum_re;
  logic [W-1:0] filter_sum_im;
  logic [W-1:0] filter_sum_neg_im;

  assign q_im_positive = !q_im[W-1] && (q_im != '0);
  assign p0_scaled_re  = W'($signed(p0_word[15:0])) << FL;
  assign p0_scaled_im  = W'($signed(p0_word[31:16])) << FL;
  assign p0_negated_im = first ? W'(0) : (~W'($signed(p0_word[31:16])) << FL);

  always_comb begin
    if (first) begin
      round_re     = q_re[W-1] ? HALF_FIRST - W'(1) : HALF_FIRST;
      round_im     = q_im[W-1] ? HALF_FIRST - W'(1) : HALF_FIRST;
      round_neg_im = q_im_positive ? HALF_FIRST : HALF_FIRST + W'(1);
    end else begin
      round_re     = q_re[W-1] ? HALF_LATER - W'(1) : HALF_LATER;
      round_im     = q_im[W-1] ? HALF_LATER - W'(1) : HALF_LATER;
      round_neg_im = q_im_positive ? HALF_LATER + UNIT_LATER : HALF_LATER + UNIT_LATER + W'(1);
    end
  end

  ftr_part_add3 #(.WIDTH(W)) u_filter_re (
    .x  (q_re),
    .y  (p0_scaled_re),
    .z  (round_re),
    .sum(filter_sum_re)
  );

  ftr_part_add3 #(.WIDTH(W)) u_filter_im (
    .x  (q_im),
    .y  (p0_scaled_im),
    .z  (round_im),
    .sum(filter_sum_im)
  );

  ftr_part_add3 #(.WIDTH(W)) u_filter_neg_im (
    .x  (~q_im),
    .y  (p0_negated_im),
    .z  (round_neg_im),
    .sum(filter_sum_neg_im)
  );

  // results per class
  logic [1:0][KEEP-1:0] filter_re;
  logic [1:0][KEEP-1:0] filter_im;
  logic [1:0][KEEP-1:0] filter_neg_im;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (product_y3 && pair_info[4][c]) begin
        filter_re[c]     <= filter_sum_re[W-1:FL];
        filter_im[c]     <= filter_sum_im[W-1:FL];
        filter_neg_im[c] <= filter_sum_neg_im[W-1:FL];
      end
    end
  end

  function automatic logic [15:0] filter_sat(input logic [KEEP-1:0] value, input logic first_pass);
    logic signed [KEEP-1:0] shifted;
    shifted = first_pass ? ($signed(value) >>> (FS - FL)) : $signed(value);
    if (shifted > 32767) begin
      return 16'h7fff;
    end
    if (shifted < -32767) begin
      return 16'h8001;
    end
    return shifted[15:0];
  endfunction

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      result[c]      = {filter_sat(filter_im[c], first), filter_sat(filter_re[c], first)};
      result_conj[c] = {filter_sat(filter_neg_im[c], first), filter_sat(filter_re[c], first)};
    end
  end

endmodule
