// Rounded radix-2 butterfly of the cross-lane networks, optionally turning b by +j or -j
module bic_net_butterfly #(
  parameter int ROTATE = 0
) (
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] sum,
  output logic [23:0] diff
);

  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [11:0] b_re;
  logic signed [11:0] b_im;
  logic signed [12:0] sum_re;
  logic signed [12:0] sum_im;
  logic signed [12:0] diff_re;
  logic signed [12:0] diff_im;

  assign a_re = a[11:0];
  assign a_im = a[23:12];
  assign b_re = b[11:0];
  assign b_im = b[23:12];

  // The rotation is folded into the adders, so -j and +j cost no negation.
  // The +1 before the halving is the round-half-up of rnd(v, 1).
  if (ROTATE == 0) begin : g_plain
    assign sum_re  = a_re + b_re + 13'sd1;
    assign sum_im  = a_im + b_im + 13'sd1;
    assign diff_re = a_re - b_re + 13'sd1;
    assign diff_im = a_im - b_im + 13'sd1;
  end else if (ROTATE > 0) begin : g_plus_j
    assign sum_re  = a_re - b_im + 13'sd1;
    assign sum_im  = a_im + b_re + 13'sd1;
    assign diff_re = a_re + b_im + 13'sd1;
    assign diff_im = a_im - b_re + 13'sd1;
  end else begin : g_minus_j
    assign sum_re  = a_re + b_im + 13'sd1;
    assign sum_im  = a_im - b_re + 13'sd1;
    assign diff_re = a_re - b_im + 13'sd1;
    assign diff_im = a_im + b_re + 13'sd1;
  end

  assign sum  = {sum_im[12:1], sum_re[12:1]};
  assign diff = {diff_im[12:1], diff_re[12:1]};

endmodule
