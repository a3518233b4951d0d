// Twiddle-style complex multiply in two register stages, rounded once after the complex sum
module bic_complex_multiply (
  input  logic        clk,
  input  logic [23:0] sample,
  input  logic [23:0] twiddle,
  output logic [23:0] product
);

  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic signed [11:0] twiddle_re;
  logic signed [11:0] twiddle_im;
  logic signed [17:0] re_re_high;
  logic signed [17:0] re_re_low;
  logic signed [17:0] im_im_high;
  logic signed [17:0] im_im_low;
  logic signed [17:0] re_im_high;
  logic signed [17:0] re_im_low;
  logic signed [17:0] im_re_high;
  logic signed [17:0] im_re_low;
  logic signed [25:0] real_sum;
  logic signed [25:0] imag_sum;

  assign sample_re = sample[11:0];
  assign sample_im = sample[23:12];
  assign twiddle_re = twiddle[11:0];
  assign twiddle_im = twiddle[23:12];

  // partial products
  bic_partial_product u_re_re (
    .clk         (clk),
    .multiplicand(sample_re),
    .multiplier  (twiddle_re),
    .high        (re_re_high),
    .low         (re_re_low)
  );

  bic_partial_product u_im_im (
    .clk         (clk),
    .multiplicand(sample_im),
    .multiplier  (twiddle_im),
    .high        (im_im_high),
    .low         (im_im_low)
  );

  bic_partial_product u_re_im (
    .clk         (clk),
    .multiplicand(sample_re),
    .multiplier  (twiddle_im),
    .high        (re_im_high),
    .low         (re_im_low)
  );

  bic_partial_product u_im_re (
    .clk         (clk),
    .multiplicand(sample_im),
    .multiplier  (twiddle_re),
    .high        (im_re_high),
    .low         (im_re_low)
  );

  // complex sum and rnd(v, 10)
  assign real_sum = ((26'(re_re_high) - 26'(im_im_high)) <<< 6) + 26'(re_re_low) - 26'(im_im_low) + 26'sd512;
  assign imag_sum = ((26'(re_im_high) + 26'(im_re_high)) <<< 6) + 26'(re_im_low) + 26'(im_re_low) + 26'sd512;

  always_ff @(posedge clk) begin
    product <= {imag_sum[21:10], real_sum[21:10]};
  end

endmodule
