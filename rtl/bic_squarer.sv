// Squarer of both sidebands, q = min(2047, rnd(|m|^2, sh)), three register stages
module bic_squarer (
  input  logic        clk,
  input  logic        clk_config,
  input  logic        clk_round,
  input  logic        clk_limit,
  input  logic [3:0]  cfg_shift,
  input  logic [23:0] mixed_l,
  input  logic [23:0] mixed_r,
  output logic [10:0] square_l,
  output logic [10:0] square_r
);

  logic [3:0]         shift;
  logic [12:0]        round_constant;
  logic [3:0]         limit_shift;
  logic [12:0]        limit_mask;
  logic signed [17:0] l_re_high;
  logic signed [17:0] l_re_low;
  logic signed [17:0] l_im_high;
  logic signed [17:0] l_im_low;
  logic signed [17:0] r_re_high;
  logic signed [17:0] r_re_low;
  logic signed [17:0] r_im_high;
  logic signed [17:0] r_im_low;
  logic signed [25:0] power_sum_l;
  logic signed [25:0] power_sum_r;
  logic [23:0]        power_l;
  logic [23:0]        power_r;

  // Per-frame settings. The round constant and the limit are taken when the frame's
  // first sample reaches them, so the previous frame's last samples keep theirs.
  always_ff @(posedge clk_config) begin
    shift <= cfg_shift;
  end

  always_ff @(posedge clk_round) begin
    round_constant <= (shift == 4'd0) ? 13'd0 : 13'(13'd1 << (shift - 4'd1));
  end

  // bit i of the mask marks power bit 11 + i as an overflow
  always_ff @(posedge clk_limit) begin
    limit_shift <= shift;
    for (int i = 0; i < 13; i++) begin
      limit_mask[i] <= (i >= shift);
    end
  end

  // squares as partial products
  bic_partial_product u_l_re (
    .clk         (clk),
    .multiplicand($signed(mixed_l[11:0])),
    .multiplier  ($signed(mixed_l[11:0])),
    .high        (l_re_high),
    .low         (l_re_low)
  );

  bic_partial_product u_l_im (
    .clk         (clk),
    .multiplicand($signed(mixed_l[23:12])),
    .multiplier  ($signed(mixed_l[23:12])),
    .high        (l_im_high),
    .low         (l_im_low)
  );

  bic_partial_product u_r_re (
    .clk         (clk),
    .multiplicand($signed(mixed_r[11:0])),
    .multiplier  ($signed(mixed_r[11:0])),
    .high        (r_re_high),
    .low         (r_re_low)
  );

  bic_partial_product u_r_im (
    .clk         (clk),
    .multiplicand($signed(mixed_r[23:12])),
    .multiplier  ($signed(mixed_r[23:12])),
    .high        (r_im_high),
    .low         (r_im_low)
  );

  // power plus the rounding half of the shift, at most 2^23 + 2^12
  assign power_sum_l = ((26'(l_re_high) + 26'(l_im_high)) <<< 6) + 26'(l_re_low) + 26'(l_im_low) + 26'(round_constant);
  assign power_sum_r = ((26'(r_re_high) + 26'(r_im_high)) <<< 6) + 26'(r_re_low) + 26'(r_im_low) + 26'(round_constant);

  always_ff @(posedge clk) begin
    power_l <= power_sum_l[23:0];
    power_r <= power_sum_r[23:0];
  end

  // shift and clamp
  always_ff @(posedge clk) begin
    square_l <= clamp(power_l, limit_shift, limit_mask);
    square_r <= clamp(power_r, limit_shift, limit_mask);
  end

  function automatic logic [10:0] clamp(input logic [23:0] power, input logic [3:0] amount, input logic [12:0] mask);
    logic [23:0] shifted;
    shifted = power >> amount;
    if ((power[23:11] & mask) != 13'd0) begin
      return 11'h7ff;
    end
    return shifted[10:0];
  endfunction

endmodule
