// Leakage mixer of both sidebands, m = sat12(e + rnd(a * e_other, 10)), three register stages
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
  logic [23:0]        held_l;
  logic [23:0]        held_r;
  logic signed [24:0] cross_l_re;
  logic signed [24:0] cross_l_im;
  logic signed [24:0] cross_r_re;
  logic signed [24:0] cross_r_im;
  logic signed [13:0] rounded_l_re;
  logic signed [13:0] rounded_l_im;
  logic signed [13:0] rounded_r_re;
  logic signed [13:0] rounded_r_im;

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

  // rnd(a*e_other, 10)
  assign cross_l_re = (25'(cross_l_re_high) <<< 6) + 25'(cross_l_re_low) + 25'sd512;
  assign cross_l_im = (25'(cross_l_im_high) <<< 6) + 25'(cross_l_im_low) + 25'sd512;
  assign cross_r_re = (25'(cross_r_re_high) <<< 6) + 25'(cross_r_re_low) + 25'sd512;
  assign cross_r_im = (25'(cross_r_im_high) <<< 6) + 25'(cross_r_im_low) + 25'sd512;

  always_ff @(posedge clk) begin
    held_l <= delayed_l;
    held_r <= delayed_r;
    rounded_l_re <= cross_l_re[23:10];
    rounded_l_im <= cross_l_im[23:10];
    rounded_r_re <= cross_r_re[23:10];
    rounded_r_im <= cross_r_im[23:10];
  end

  // add and saturate
  always_ff @(posedge clk) begin
    mixed_l <= {mix(held_l[23:12], rounded_l_im), mix(held_l[11:0], rounded_l_re)};
    mixed_r <= {mix(held_r[23:12], rounded_r_im), mix(held_r[11:0], rounded_r_re)};
  end

  function automatic logic [11:0] mix(input logic [11:0] own, input logic signed [13:0] leaked);
    logic signed [14:0] value;
    value = 15'($signed(own)) + 15'(leaked);
    if (value > 15'sd2047) begin
      return 12'h7ff;
    end
    if (value < -15'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

endmodule
