// Serial 16-point transform of one sideband, radix-2^2 single-path delay feedback, decimation in time.
// Rows enter in bit-reversed order, one a cycle, and leave in natural order 21 cycles later.
// Inverse and forward frames share the pipeline; the tile's control steers each stage's
// butterfly, the -j/+j turns after the first and third stage and the W16 rank between the
// second and third stage for the frame that sits in that stage.
module bic_serial_fft (
  input  logic        clk_stage1,
  input  logic        clk_stage2,
  input  logic        clk_twiddle,
  input  logic        clk_stage3,
  input  logic        clk_stage4,
  input  logic [23:0] rebuilt,
  input  logic [23:0] forward,
  input  logic        take_forward,
  input  logic [3:0]  take_sum,
  input  logic        rotate_first,
  input  logic        rotate_third,
  input  logic        inverse_first,
  input  logic        inverse_third,
  input  logic [23:0] twiddle,
  output logic [23:0] result
);

  logic [23:0] serial_in;
  logic [23:0] first_out;
  logic [23:0] second_out;
  logic [23:0] twiddled;
  logic [23:0] third_out;

  assign serial_in = take_forward ? forward : rebuilt;

  bic_sdf_stage #(.DELAY(1)) u_stage1 (
    .clk       (clk_stage1),
    .sample_in (serial_in),
    .take_sum  (take_sum[0]),
    .rotate    (rotate_first),
    .inverse   (inverse_first),
    .sample_out(first_out)
  );

  bic_sdf_stage #(.DELAY(2)) u_stage2 (
    .clk       (clk_stage2),
    .sample_in (first_out),
    .take_sum  (take_sum[1]),
    .rotate    (1'b0),
    .inverse   (1'b0),
    .sample_out(second_out)
  );

  bic_complex_multiply u_twiddle (
    .clk    (clk_twiddle),
    .sample (second_out),
    .twiddle(twiddle),
    .product(twiddled)
  );

  bic_sdf_stage #(.DELAY(4)) u_stage3 (
    .clk       (clk_stage3),
    .sample_in (twiddled),
    .take_sum  (take_sum[2]),
    .rotate    (rotate_third),
    .inverse   (inverse_third),
    .sample_out(third_out)
  );

  bic_sdf_stage #(.DELAY(8)) u_stage4 (
    .clk       (clk_stage4),
    .sample_in (third_out),
    .take_sum  (take_sum[3]),
    .rotate    (1'b0),
    .inverse   (1'b0),
    .sample_out(result)
  );

endmodule
