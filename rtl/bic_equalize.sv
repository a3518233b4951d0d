// Equalize, subtract and slice one sideband: Z = sat12(Y - rnd(G*S, 10)) and its Gray decision
module bic_equalize (
  input  logic        clk,
  input  logic [23:0] beat,
  input  logic        hold_zero,
  input  logic [23:0] tap,
  input  logic [23:0] received,
  output logic [3:0]  decision,
  output logic [23:0] cleaned
);

  logic [23:0]        received_delayed;
  logic               held_zero;
  logic signed [17:0] re_re_high;
  logic signed [17:0] re_re_low;
  logic signed [17:0] im_im_high;
  logic signed [17:0] im_im_low;
  logic signed [17:0] re_im_high;
  logic signed [17:0] re_im_low;
  logic signed [17:0] im_re_high;
  logic signed [17:0] im_re_low;
  logic signed [25:0] real_product;
  logic signed [25:0] imag_product;
  logic signed [25:0] real_sum;
  logic signed [25:0] imag_sum;
  logic signed [14:0] wide_re;
  logic signed [14:0] wide_im;
  logic [11:0]        cleaned_re;
  logic [11:0]        cleaned_im;

  bic_partial_product u_re_re (
    .clk         (clk),
    .multiplicand($signed(beat[11:0])),
    .multiplier  ($signed(tap[11:0])),
    .high        (re_re_high),
    .low         (re_re_low)
  );

  bic_partial_product u_im_im (
    .clk         (clk),
    .multiplicand($signed(beat[23:12])),
    .multiplier  ($signed(tap[23:12])),
    .high        (im_im_high),
    .low         (im_im_low)
  );

  bic_partial_product u_re_im (
    .clk         (clk),
    .multiplicand($signed(beat[11:0])),
    .multiplier  ($signed(tap[23:12])),
    .high        (re_im_high),
    .low         (re_im_low)
  );

  bic_partial_product u_im_re (
    .clk         (clk),
    .multiplicand($signed(beat[23:12])),
    .multiplier  ($signed(tap[11:0])),
    .high        (im_re_high),
    .low         (im_re_low)
  );

  always_ff @(posedge clk) begin
    received_delayed <= received;
    held_zero <= hold_zero;
  end

  // Initial slicing holds the beat estimate at zero. The product is dropped here rather
  // than zeroing S or G, so unknown taps in four-state simulation give a known zero.
  assign real_product = held_zero ? 26'sd0 : ((26'(re_re_high) - 26'(im_im_high)) <<< 6) + 26'(re_re_low) - 26'(im_im_low);
  assign imag_product = held_zero ? 26'sd0 : ((26'(re_im_high) + 26'(im_re_high)) <<< 6) + 26'(re_im_low) + 26'(im_re_low);

  // Y - rnd(P, 10) equals floor((Y * 1024 - P + 511) / 1024), one sum before the shift
  assign real_sum = (26'($signed(received_delayed[11:0])) <<< 10) - real_product + 26'sd511;
  assign imag_sum = (26'($signed(received_delayed[23:12])) <<< 10) - imag_product + 26'sd511;

  always_ff @(posedge clk) begin
    wide_re <= real_sum[24:10];
    wide_im <= imag_sum[24:10];
  end

  // saturate and slice
  assign cleaned_re = saturate(wide_re);
  assign cleaned_im = saturate(wide_im);

  always_ff @(posedge clk) begin
    cleaned <= {cleaned_im, cleaned_re};
    decision <= {level(cleaned_im), level(cleaned_re)};
  end

  function automatic logic [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'h7ff;
    end
    if (value < -15'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Gray code: 00 below -512, 01 below 0, 11 below 512, 10 above
  function automatic logic [1:0] level(input logic [11:0] value);
    logic inner;
    inner = (value[11:9] == 3'b000) || (value[11:9] == 3'b111);
    return {!value[11], inner};
  endfunction

endmodule
