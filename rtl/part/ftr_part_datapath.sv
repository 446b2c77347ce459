// Butterfly and filter datapath of one partition.
// A butterfly enters with its read and leaves eight cycles later, pin to pin, as two words on
// res0 (position i) and res1 (position i + h): operand capture, add, multiply to carry-save,
// carry-propagate add, shift and saturate. The filter shares the operand registers and the
// multiplier: it captures Z(k) and Z(-k), forms Xs and Ys, multiplies them by Wx and Wy in
// consecutive cycles and accumulates Q, then adds P0 and rounds symmetrically. The filter result
// is held for two cycles on res0 (P) and res1 (conj P). With two multipliers a second filter lane
// gives res2 and res3, and both lanes keep one result per bank class until the class is written.
module ftr_part_datapath #(
  parameter int MULTIPLIERS = 1,
  parameter int TAG_W = 13
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  // butterfly command, in the cycle before its reads reach the pins
  input  logic                bf_valid,
  input  logic [1:0]          bf_bank_a,
  input  logic [1:0]          bf_bank_b,
  input  logic                bf_forward,
  input  logic [4:0]          bf_twiddle,
  input  logic [1:0]          bf_shift,
  input  logic [TAG_W-1:0]    bf_tag,
  // filter command, same timing
  input  logic                ft_take_a,
  input  logic                ft_take_b,
  input  logic                ft_self,
  input  logic                ft_conj_y,
  input  logic [1:0]          ft_bank,
  input  logic                ft_take_p0,
  input  logic [1:0]          ft_p0_bank,
  input  logic                ft_first,
  input  logic                weight_load,
  input  logic                weight_stage_load,
  input  logic [63:0]         weight_data,
  // filter command of the second lane, same timing
  input  ftr_part_pkg::filter_command_t lane1_command,
  // SRAM read data
  input  logic [3:0][31:0]    rdata,
  // results, in the cycle before they reach the write pins
  output logic                bf_out_valid,
  output logic [TAG_W-1:0]    bf_out_tag,
  output logic [1:0][31:0]    res0,
  output logic [1:0][31:0]    res1,
  output logic [1:0][31:0]    res2,
  output logic [1:0][31:0]    res3
);

  import ftr_pkg::*;

  localparam int W = 35;
  localparam int FS = FILTER_SHIFT_FIRST;
  localparam int FL = FILTER_SHIFT_LATER;
  localparam int KEEP = W - FL;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_BUTTERFLY,
    OP_FILTER_X,
    OP_FILTER_Y
  } op_t;

  // command delay to the cycle the read data is valid
  typedef struct packed {
    logic             bf_valid;
    logic [1:0]       bank_a;
    logic [1:0]       bank_b;
    logic             forward;
    logic [4:0]       twiddle;
    logic [1:0]       shift;
    logic [TAG_W-1:0] tag;
    logic             take_a;
    logic             take_b;
    logic             self_pair;
    logic             conj_y;
    logic             take_p0;
    logic [1:0]       p0_bank;
  } command_t;

  command_t command_in;
  command_t command_d1;
  command_t command_d2;
  command_t command_d3;

  always_comb begin
    command_in.bf_valid  = bf_valid;
    command_in.bank_a    = ft_take_a || ft_take_b ? ft_bank : bf_bank_a;
    command_in.bank_b    = ft_take_a || ft_take_b ? ft_bank : bf_bank_b;
    command_in.forward   = bf_forward;
    command_in.twiddle   = bf_twiddle;
    command_in.shift     = bf_shift;
    command_in.tag       = bf_tag;
    command_in.take_a    = ft_take_a;
    command_in.take_b    = ft_take_b;
    command_in.self_pair = ft_self;
    command_in.conj_y    = ft_conj_y;
    command_in.take_p0   = ft_take_p0;
    command_in.p0_bank   = ft_p0_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_d1 <= '0;
      command_d2 <= '0;
      command_d3 <= '0;
    end else begin
      command_d1 <= command_in;
      command_d2 <= command_d1;
      command_d3 <= command_d2;
    end
  end

  // Operand capture. The registers sit next to the SRAM output registers' fan-in so that the
  // long read-data wires get a cycle of their own.
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic        cap_butterfly;
  logic        cap_filter_x;
  logic        cap_forward;
  logic [4:0]  cap_twiddle;
  logic [1:0]  cap_shift;
  logic [TAG_W-1:0] cap_tag;
  logic        cap_conj_y;

  always_ff @(posedge clk) begin
    if (command_d3.bf_valid || command_d3.take_a) begin
      word_a <= rdata[command_d3.bank_a];
    end
    if (command_d3.bf_valid || command_d3.take_b) begin
      word_b <= command_d3.self_pair ? word_a : rdata[command_d3.bank_b];
    end
    cap_forward <= command_d3.forward;
    cap_twiddle <= command_d3.twiddle;
    cap_shift   <= command_d3.shift;
    cap_tag     <= command_d3.tag;
    if (command_d3.take_b) begin
      cap_conj_y <= command_d3.conj_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_butterfly <= 1'b0;
      cap_filter_x  <= 1'b0;
    end else begin
      cap_butterfly <= command_d3.bf_valid;
      cap_filter_x  <= command_d3.take_b;
    end
  end

  // P0 arrives with the read of Z(k) and is added six cycles later.
  logic [31:0] p0_line [6];
  logic [5:0]  p0_live;
  logic        p0_line_clk;

  // p0_live marks the stages that may hold a P0 word. Every other stage holds zero, so the
  // line only needs its clock while a mark is set. Reset sets every mark, so the line is
  // cleared as before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_live <= '1;
    end else begin
      p0_live <= {p0_live[4:0], command_d3.take_p0};
    end
  end

  ftr_clock_gate u_p0_line_gate (
    .clk        (clk),
    .enable     (command_d3.take_p0 || (|p0_live) || !rst_n),
    .test_enable(scan_en),
    .gclk       (p0_line_clk)
  );

  always_ff @(posedge p0_line_clk) begin
    p0_line[0] <= command_d3.take_p0 && !ft_first ? rdata[command_d3.p0_bank] : 32'd0;
    for (int i = 1; i < 6; i++) begin
      p0_line[i] <= p0_line[i-1];
    end
  end

  // weights
  logic [63:0] weight;
  logic        weight_clk;

  ftr_clock_gate u_weight_gate (
    .clk        (clk),
    .enable     (weight_load),
    .test_enable(scan_en),
    .gclk       (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= weight_data;
  end

  // operand stage: sums, differences, twiddle
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [16:0] back_re;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;

  assign a_re    = word_a[15:0];
  assign a_im    = word_a[31:16];
  assign b_re    = word_b[15:0];
  assign b_im    = word_b[31:16];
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

  ftr_part_adder #(.WIDTH(17)) u_diff_re (
    .a       (17'(a_re)),
    .b       (~17'(b_re)),
    .carry_in(1'b1),
    .sum     (diff_re)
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

  ftr_part_twiddle u_twiddle (
    .index (cap_twiddle),
    .cosine(twiddle_cos),
    .sine  (twiddle_sin)
  );

  // multiplier operands, the w operand Booth recoded here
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
    if (cap_butterfly) begin
      operand_re    = cap_forward ? diff_re : 17'(b_re);
      operand_im    = cap_forward ? diff_im : 17'(b_im);
      factor_re     = twiddle_cos;
      factor_im     = twiddle_sin;
      factor_negate = cap_forward;
    end else if (cap_filter_x) begin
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

  op_t                op1;
  logic signed [16:0] mul_re;
  logic signed [16:0] mul_im;
  logic [7:0]         wgt_re_one;
  logic [7:0]         wgt_re_two;
  logic [7:0]         wgt_re_neg;
  logic [7:0]         wgt_im_one;
  logic [7:0]         wgt_im_two;
  logic [7:0]         wgt_im_neg;
  logic signed [16:0] base_re;
  logic signed [16:0] base_im;
  logic               forward1;
  logic [1:0]         shift1;
  logic [TAG_W-1:0]   tag1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op1       <= OP_NONE;
      pending_y <= 1'b0;
    end else begin
      pending_y <= cap_filter_x;
      if (cap_butterfly) begin
        op1 <= OP_BUTTERFLY;
      end else if (cap_filter_x) begin
        op1 <= OP_FILTER_X;
      end else if (pending_y) begin
        op1 <= OP_FILTER_Y;
      end else begin
        op1 <= OP_NONE;
      end
    end
  end

  logic pending_clk;

  ftr_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (cap_filter_x),
    .test_enable(scan_en),
    .gclk       (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_re <= sum_im;
    pending_im <= back_re;
  end

  always_ff @(posedge clk) begin
    forward1 <= cap_forward;
    shift1   <= cap_shift;
    tag1     <= cap_tag;
    if (cap_butterfly || cap_filter_x || pending_y) begin
      mul_re     <= operand_re;
      mul_im     <= operand_im;
      wgt_re_one <= booth_re_one;
      wgt_re_two <= booth_re_two;
      wgt_re_neg <= booth_re_neg;
      wgt_im_one <= booth_im_one;
      wgt_im_two <= booth_im_two;
      wgt_im_neg <= booth_im_neg;
    end
    if (cap_butterfly) begin
      base_re <= cap_forward ? sum_re : 17'(a_re);
      base_im <= cap_forward ? sum_im : 17'(a_im);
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

  // Rounding constant 2^(14 + shift) of rnd(x, 15 + shift), folded into the butterfly's base
  // term: bit 14 for shift 0, otherwise 1 or 2 added to the base above bit 15.
  logic [W-1:0] round_const;
  logic [W-1:0] base_round_re;
  logic [W-1:0] base_round_im;
  logic [19:0]  base_step;
  logic [19:0]  base_high_re;
  logic [19:0]  base_high_im;

  assign round_const = W'(1) << (5'd14 + 5'(shift1));
  assign base_step   = (shift1 == 2'd0) ? 20'd0 : 20'(shift1);

  ftr_part_adder #(.WIDTH(20)) u_base_re (
    .a       (20'(base_re)),
    .b       (base_step),
    .carry_in(1'b0),
    .sum     (base_high_re)
  );

  ftr_part_adder #(.WIDTH(20)) u_base_im (
    .a       (20'(base_im)),
    .b       (base_step),
    .carry_in(1'b0),
    .sum     (base_high_im)
  );

  assign base_round_re = {base_high_re, (shift1 == 2'd0), 14'd0};
  assign base_round_im = {base_high_im, (shift1 == 2'd0), 14'd0};

  op_t          op2;
  logic         forward2;
  logic [1:0]   shift2;
  logic [TAG_W-1:0] tag2;
  logic [W-1:0] sum2_re;
  logic [W-1:0] carry2_re;
  logic [W-1:0] sum2_im;
  logic [W-1:0] carry2_im;
  logic [W-1:0] base2_re;
  logic [W-1:0] base2_im;
  logic [W-1:0] round2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op2 <= OP_NONE;
    end else begin
      op2 <= op1;
    end
  end

  always_ff @(posedge clk) begin
    forward2  <= forward1;
    shift2    <= shift1;
    tag2      <= tag1;
    sum2_re   <= product_sum_re;
    carry2_re <= product_carry_re;
    sum2_im   <= product_sum_im;
    carry2_im <= product_carry_im;
    base2_re  <= base_round_re;
    base2_im  <= base_round_im;
    round2    <= round_const;
  end

  // Carry-propagate stage. Output a is base + p (inverse), the rounded sum (forward) or the
  // filter accumulator; output b is p (forward) or base - p (inverse), -p taken as ~s + ~c + 2.
  op_t          op3;
  logic [1:0]   shift3;
  logic [TAG_W-1:0] tag3;
  logic [W-1:0] out3_a_re;
  logic [W-1:0] out3_a_im;
  logic [W-1:0] out3_b_re;
  logic [W-1:0] out3_b_im;
  logic [W-1:0] add_a_base_re;
  logic [W-1:0] add_a_base_im;
  logic         use_product;
  logic [W-1:0] add_b_base_re;
  logic [W-1:0] add_b_base_im;
  logic [W-1:0] add_b_sum_re;
  logic [W-1:0] add_b_carry_re;
  logic [W-1:0] add_b_sum_im;
  logic [W-1:0] add_b_carry_im;

  always_comb begin
    use_product = !(op2 == OP_BUTTERFLY && forward2);
    case (op2)
      OP_FILTER_X: begin
        add_a_base_re = '0;
        add_a_base_im = '0;
      end
      OP_FILTER_Y: begin
        add_a_base_re = out3_a_re;
        add_a_base_im = out3_a_im;
      end
      default: begin
        add_a_base_re = base2_re;
        add_a_base_im = base2_im;
      end
    endcase
    if (forward2) begin
      add_b_base_re  = round2;
      add_b_base_im  = round2;
      add_b_sum_re   = sum2_re;
      add_b_carry_re = carry2_re;
      add_b_sum_im   = sum2_im;
      add_b_carry_im = carry2_im;
    end else begin
      add_b_base_re  = base2_re | W'(2);
      add_b_base_im  = base2_im | W'(2);
      add_b_sum_re   = ~sum2_re;
      add_b_carry_re = ~carry2_re;
      add_b_sum_im   = ~sum2_im;
      add_b_carry_im = ~carry2_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op3 <= OP_NONE;
    end else begin
      op3 <= op2;
    end
  end


  logic [W-1:0] add_a_sum_re;
  logic [W-1:0] add_a_carry_re;
  logic [W-1:0] add_a_sum_im;
  logic [W-1:0] add_a_carry_im;

  assign add_a_sum_re   = use_product ? sum2_re : W'(0);
  assign add_a_carry_re = use_product ? carry2_re : W'(0);
  assign add_a_sum_im   = use_product ? sum2_im : W'(0);
  assign add_a_carry_im = use_product ? carry2_im : W'(0);

  logic [W-1:0] next3_a_re;
  logic [W-1:0] next3_a_im;
  logic [W-1:0] next3_b_re;
  logic [W-1:0] next3_b_im;

  ftr_part_add3 #(.WIDTH(W)) u_add_a_re (
    .x  (add_a_base_re),
    .y  (add_a_sum_re),
    .z  (add_a_carry_re),
    .sum(next3_a_re)
  );

  ftr_part_add3 #(.WIDTH(W)) u_add_a_im (
    .x  (add_a_base_im),
    .y  (add_a_sum_im),
    .z  (add_a_carry_im),
    .sum(next3_a_im)
  );

  ftr_part_add3 #(.WIDTH(W)) u_add_b_re (
    .x  (add_b_base_re),
    .y  (add_b_sum_re),
    .z  (add_b_carry_re),
    .sum(next3_b_re)
  );

  ftr_part_add3 #(.WIDTH(W)) u_add_b_im (
    .x  (add_b_base_im),
    .y  (add_b_sum_im),
    .z  (add_b_carry_im),
    .sum(next3_b_im)
  );

  always_ff @(posedge clk) begin
    shift3    <= shift2;
    tag3      <= tag2;
    out3_a_re <= next3_a_re;
    out3_a_im <= next3_a_im;
    out3_b_re <= next3_b_re;
    out3_b_im <= next3_b_im;
  end

  // butterfly: shift and saturate
  function automatic logic [15:0] shift_sat16(input logic [W-1:0] value, input logic [1:0] shift);
    logic signed [W-1:0] shifted;
    shifted = $signed(value) >>> (15 + 32'(shift));
    if (shifted > 32767) begin
      return 16'h7fff;
    end
    if (shifted < -32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Filter: Q + P0 * 2^FL + 2^(n-1) - [Q < 0], and the same for -Qi - P0i, so that the two
  // results only need a shift and the symmetric saturation. -P0i is ~P0i + 1 and -Qi is
  // ~Qi + 1; both ones are folded into the rounding constant.
  localparam logic [W-1:0] HALF_FIRST = W'(1) << (FS - 1);
  localparam logic [W-1:0] HALF_LATER = W'(1) << (FL - 1);
  localparam logic [W-1:0] UNIT_LATER = W'(1) << FL;

  logic [31:0]  p0_word;
  logic [W-1:0] p0_scaled_re;
  logic [W-1:0] p0_scaled_im;
  logic [W-1:0] p0_negated_im;
  logic [W-1:0] q_re;
  logic [W-1:0] q_im;
  logic         q_im_positive;

  assign q_re          = out3_a_re;
  assign q_im          = out3_a_im;
  assign q_im_positive = !q_im[W-1] && (q_im != '0);
  assign p0_scaled_re  = W'($signed(p0_word[15:0])) << FL;
  assign p0_scaled_im  = W'($signed(p0_word[31:16])) << FL;
  assign p0_negated_im = ft_first ? W'(0) : (~W'($signed(p0_word[31:16])) << FL);

  op_t               op4;
  logic [15:0]       out4_a_re;
  logic [15:0]       out4_a_im;
  logic [15:0]       out4_b_re;
  logic [15:0]       out4_b_im;
  logic [TAG_W-1:0]  tag4;
  logic [W-1:0]      filter_sum_re;
  logic [W-1:0]      filter_sum_im;
  logic [W-1:0]      filter_sum_neg_im;

  logic [W-1:0] round_re;
  logic [W-1:0] round_im;
  logic [W-1:0] round_neg_im;

  always_comb begin
    if (ft_first) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op4 <= OP_NONE;
    end else begin
      op4 <= op3;
    end
  end

  always_ff @(posedge clk) begin
    tag4 <= tag3;
    if (op3 == OP_BUTTERFLY) begin
      out4_a_re <= shift_sat16(out3_a_re, shift3);
      out4_a_im <= shift_sat16(out3_a_im, shift3);
      out4_b_re <= shift_sat16(out3_b_re, shift3);
      out4_b_im <= shift_sat16(out3_b_im, shift3);
    end
  end

  // filter: final shift and symmetric saturation
  function automatic logic [15:0] filter_sat(input logic [KEEP-1:0] value, input logic first);
    logic signed [KEEP-1:0] shifted;
    shifted = first ? ($signed(value) >>> (FS - FL)) : $signed(value);
    if (shifted > 32767) begin
      return 16'h7fff;
    end
    if (shifted < -32767) begin
      return 16'h8001;
    end
    return shifted[15:0];
  endfunction

  assign bf_out_valid = (op4 == OP_BUTTERFLY);
  assign bf_out_tag   = tag4;

  if (MULTIPLIERS == 1) begin : g_one_lane
    logic [KEEP-1:0] filter_re;
    logic [KEEP-1:0] filter_im;
    logic [KEEP-1:0] filter_neg_im;
    logic [15:0]     p_re;
    logic [15:0]     p_im;
    logic [15:0]     p_neg_im;
    logic            filter_clk;

    assign p0_word = p0_line[5];

    ftr_clock_gate u_filter_gate (
      .clk        (clk),
      .enable     (op3 == OP_FILTER_Y),
      .test_enable(scan_en),
      .gclk       (filter_clk)
    );

    always_ff @(posedge filter_clk) begin
      filter_re     <= filter_sum_re[W-1:FL];
      filter_im     <= filter_sum_im[W-1:FL];
      filter_neg_im <= filter_sum_neg_im[W-1:FL];
    end

    assign p_re     = filter_sat(filter_re, ft_first);
    assign p_im     = filter_sat(filter_im, ft_first);
    assign p_neg_im = filter_sat(filter_neg_im, ft_first);

    for (genvar c = 0; c < 2; c++) begin : g_class
      assign res0[c] = bf_out_valid ? {out4_a_im, out4_a_re} : {p_im, p_re};
      assign res1[c] = bf_out_valid ? {out4_b_im, out4_b_re} : {p_neg_im, p_re};
      assign res2[c] = '0;
      assign res3[c] = '0;
    end
  end else if (MULTIPLIERS == 2) begin : g_two_lanes
    // Result classes and P0 tap of a pair, carried to the rounding stage. A pair whose words lie
    // in different classes has its P0 read two cycles earlier and loads both result classes.
    logic                 class_a;
    logic                 class_b;
    logic [2:0]           pair_info [5];
    logic [1:0][KEEP-1:0] filter_re;
    logic [1:0][KEEP-1:0] filter_im;
    logic [1:0][KEEP-1:0] filter_neg_im;
    logic [63:0]          weight_stage;

    assign class_b = command_d3.bank_b[1];

    always_ff @(posedge clk) begin
      if (command_d3.take_a) begin
        class_a <= command_d3.bank_a[1];
      end
      pair_info[0] <= {class_a != class_b, class_a | class_b, !class_a | !class_b};
      for (int i = 1; i < 5; i++) begin
        pair_info[i] <= pair_info[i-1];
      end
    end

    assign p0_word = pair_info[4][2] ? p0_line[5] : p0_line[3];

    always_ff @(posedge clk) begin
      for (int c = 0; c < 2; c++) begin
        if (op3 == OP_FILTER_Y && pair_info[4][c]) begin
          filter_re[c]     <= filter_sum_re[W-1:FL];
          filter_im[c]     <= filter_sum_im[W-1:FL];
          filter_neg_im[c] <= filter_sum_neg_im[W-1:FL];
        end
      end
    end

    for (genvar c = 0; c < 2; c++) begin : g_class
      logic [15:0] p_re;
      logic [15:0] p_im;
      logic [15:0] p_neg_im;

      assign p_re     = filter_sat(filter_re[c], ft_first);
      assign p_im     = filter_sat(filter_im[c], ft_first);
      assign p_neg_im = filter_sat(filter_neg_im[c], ft_first);
      assign res0[c]  = bf_out_valid ? {out4_a_im, out4_a_re} : {p_im, p_re};
      assign res1[c]  = bf_out_valid ? {out4_b_im, out4_b_re} : {p_neg_im, p_re};
    end

    // second lane, its weight entry staged because both lanes take theirs in one cycle
    always_ff @(posedge clk) begin
      if (weight_stage_load) begin
        weight_stage <= weight_data;
      end
    end

    ftr_part_filter_lane u_lane1 (
      .clk        (clk),
      .rst_n      (rst_n),
      .command    (lane1_command),
      .first      (ft_first),
      .weight_load(weight_load),
      .weight_data(weight_stage),
      .rdata      (rdata),
      .result     (res2),
      .result_conj(res3)
    );
  end else begin : g_multipliers
    $error("ftr_part_datapath: MULTIPLIERS must be 1 or 2");
  end

endmodule
