// Complex multiplier, product left in carry-save form.
// It forms p = m * w for a 17-bit complex m and a complex w given as radix-4 Booth digits of
// its two 16-bit parts, the imaginary digits already negated where the caller wants conj w.
// Each real output sums 16 partial products and two rows of negation bits through six levels
// of 3:2 compressors. The result is exact modulo 2^35, which holds every product formed here.
module ftr_part_cmul (
  input  logic signed [16:0] m_re,
  input  logic signed [16:0] m_im,
  input  logic [7:0]         re_one,
  input  logic [7:0]         re_two,
  input  logic [7:0]         re_neg,
  input  logic [7:0]         im_one,
  input  logic [7:0]         im_two,
  input  logic [7:0]         im_neg,
  output logic [34:0]        sum_re,
  output logic [34:0]        carry_re,
  output logic [34:0]        sum_im,
  output logic [34:0]        carry_im
);

  localparam int W = 35;
  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 2;

  // partial products: the real part takes m_im times -w_im
  logic [W-1:0] m_re_ext;
  logic [W-1:0] m_im_ext;
  logic [W-1:0] rows_re [ROWS];
  logic [W-1:0] rows_im [ROWS];

  assign m_re_ext = W'(m_re);
  assign m_im_ext = W'(m_im);

  function automatic logic [W-1:0] partial(input logic [W-1:0] multiplicand, input logic one, input logic two,
                                           input logic neg, input int shift);
    logic [W-1:0] magnitude;
    magnitude = one ? multiplicand : (two ? (multiplicand << 1) : '0);
    return (neg ? ~magnitude : magnitude) << shift;
  endfunction

  always_comb begin
    rows_re[2*DIGITS]   = '0;
    rows_re[2*DIGITS+1] = '0;
    rows_im[2*DIGITS]   = '0;
    rows_im[2*DIGITS+1] = '0;
    for (int j = 0; j < DIGITS; j++) begin
      rows_re[j]          = partial(m_re_ext, re_one[j], re_two[j], re_neg[j], 2 * j);
      rows_re[DIGITS + j] = partial(m_im_ext, im_one[j], im_two[j], ~im_neg[j], 2 * j);
      rows_im[j]          = partial(m_re_ext, im_one[j], im_two[j], im_neg[j], 2 * j);
      rows_im[DIGITS + j] = partial(m_im_ext, re_one[j], re_two[j], re_neg[j], 2 * j);
      rows_re[2*DIGITS][2*j]   = re_neg[j];
      rows_re[2*DIGITS+1][2*j] = ~im_neg[j];
      rows_im[2*DIGITS][2*j]   = im_neg[j];
      rows_im[2*DIGITS+1][2*j] = re_neg[j];
    end
  end

  ftr_part_csa_tree u_tree_re (
    .rows (rows_re),
    .sum  (sum_re),
    .carry(carry_re)
  );

  ftr_part_csa_tree u_tree_im (
    .rows (rows_im),
    .sum  (sum_im),
    .carry(carry_im)
  );

endmodule
