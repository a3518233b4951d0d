// Rebuilt bin X = H * d of one sideband, as shifts and adds over two register stages
module bic_rebuild (
  input  logic        clk,
  input  logic [23:0] tap,
  input  logic [3:0]  decision,
  output logic [23:0] rebuilt
);

  logic signed [11:0] tap_re;
  logic signed [11:0] tap_im;
  logic signed [13:0] triple_re;
  logic signed [13:0] triple_im;
  logic               negative_i;
  logic               negative_q;
  logic signed [13:0] re_times_i;
  logic signed [13:0] re_times_q;
  logic signed [13:0] im_times_i;
  logic signed [13:0] im_times_q;
  logic               real_flip_a;
  logic               real_flip_b;
  logic               imag_flip_a;
  logic               imag_flip_b;
  logic signed [15:0] real_sum;
  logic signed [15:0] imag_sum;

  assign tap_re = tap[11:0];
  assign tap_im = tap[23:12];
  assign triple_re = 14'(tap_re) + (14'(tap_re) <<< 1);
  assign triple_im = 14'(tap_im) + (14'(tap_im) <<< 1);

  // Gray level magnitudes: bit 0 low means 3, bit 1 low means negative
  always_ff @(posedge clk) begin
    re_times_i <= decision[0] ? 14'(tap_re) : triple_re;
    im_times_i <= decision[0] ? 14'(tap_im) : triple_im;
    re_times_q <= decision[2] ? 14'(tap_re) : triple_re;
    im_times_q <= decision[2] ? 14'(tap_im) : triple_im;
    negative_i <= !decision[1];
    negative_q <= !decision[3];
  end

  // X.re = re*dI - im*dQ and X.im = re*dQ + im*dI, each plus 4 before the shift by 3.
  // Each negation is an inversion here, and its +1 goes into the constant term.
  assign real_flip_a = negative_i;
  assign real_flip_b = !negative_q;
  assign imag_flip_a = negative_q;
  assign imag_flip_b = negative_i;

  assign real_sum = (16'(re_times_i) ^ {16{real_flip_a}}) + (16'(im_times_q) ^ {16{real_flip_b}}) + {13'd1, real_flip_a & real_flip_b, real_flip_a ^ real_flip_b};
  assign imag_sum = (16'(re_times_q) ^ {16{imag_flip_a}}) + (16'(im_times_i) ^ {16{imag_flip_b}}) + {13'd1, imag_flip_a & imag_flip_b, imag_flip_a ^ imag_flip_b};

  always_ff @(posedge clk) begin
    rebuilt <= {imag_sum[14:3], real_sum[14:3]};
  end

endmodule
