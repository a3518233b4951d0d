// Leakage mixer of both sidebands, m = sat12(e + a * e_other), three register stages
module bic_mixer (
  input  logic        clk,
  input  logic        clk_config,
  input  logic [11:0] cfg_leak,
  input  logic [23:0] sample_l,
  input  logic [23:0] sample_r,
  output logic [23:0] mixed_l,
  output logic [23:0] mixed_r
);

  logic signed [11:0] leak;
  logic [23:0]        delayed_l;
  logic [23:0]        delayed_r;
  logic signed [17:0] cross_l_re_high;
  logic signed [17:0] cross_l_re_low;
  logic signed [17:0] cross_l_im_high;
  logic signed [17:0] cross_l_im_low;
  logic signed [17:0] cross_r_re_high;
  logic signed [17:0] cross_r_re_low;
  logic signed [17:0] cross_r_im_high;
  logic signed [17:0] cross_r_im_low;
  logic signed [24:0] sum_l_re;
  logic signed [24:0] sum_l_im;
  logic signed [24:0] sum_r_re;
  logic signed [24:0] sum_r_im;
  logic signed [13:0] wide_l_re;
  logic signed [13:0] wide_l_im;
  logic signed [13:0] wide_r_re;
  logic signed [13:0] wide_r_im;

  // held for the whole frame
  always_ff @(posedge clk_config) begin
    leak <= cfg_leak;
  end

  // a times the other sideband
  bic_partial_product u_cross_l_re (
    .clk         (clk),
    .multiplicand($signed(sample_r[11:0])),
    .multiplier  (leak),
    .high        (cross_l_re_high),
    .low         (cross_l_re_low)
  );

  bic_partial_product u_cross_l_im (
    .clk         (clk),
    .multiplicand($signed(sample_r[23:12])),
    .multiplier  (leak),
    .high        (cross_l_im_high),
    .low         (cross_l_im_low)
  );

  bic_partial_product u_cross_r_re (
    .clk         (clk),
    .multiplicand($signed(sample_l[11:0])),
    .multiplier  (leak),
    .high        (cross_r_re_high),
    .low         (cross_r_re_low)
  );

  bic_partial_product u_cross_r_im (
    .clk         (clk),
    .multiplicand($signed(sample_l[23:12])),
    .multiplier  (leak),
    .high        (cross_r_im_high),
    .low         (cross_r_im_low)
  );

  always_ff @(posedge clk) begin
    delayed_l <= sample_l;
    delayed_r <= sample_r;
  end

  // e + rnd(a*e_other, 10) as one sum, since e * 1024 has no fraction bits
  assign sum_l_re = (25'($signed(delayed_l[11:0])) <<< 10) + (25'(cross_l_re_high) <<< 6) + 25'(cross_l_re_low) + 25'sd512;
  assign sum_l_im = (25'($signed(delayed_l[23:12])) <<< 10) + (25'(cross_l_im_high) <<< 6) + 25'(cross_l_im_low) + 25'sd512;
  assign sum_r_re = (25'($signed(delayed_r[11:0])) <<< 10) + (25'(cross_r_re_high) <<< 6) + 25'(cross_r_re_low) + 25'sd512;
  assign sum_r_im = (25'($signed(delayed_r[23:12])) <<< 10) + (25'(cross_r_im_high) <<< 6) + 25'(cross_r_im_low) + 25'sd512;

  always_ff @(posedge clk) begin
    wide_l_re <= sum_l_re[23:10];
    wide_l_im <= sum_l_im[23:10];
    wide_r_re <= sum_r_re[23:10];
    wide_r_im <= sum_r_im[23:10];
  end

  // saturation
  always_ff @(posedge clk) begin
    mixed_l <= {saturate(wide_l_im), saturate(wide_l_re)};
    mixed_r <= {saturate(wide_r_im), saturate(wide_r_re)};
  end

  function automatic logic [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'h7ff;
    end
    if (value < -14'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

endmodule
