// One output of a rounded radix-2 butterfly, a + b or a - b after b is turned
// by +j or -j. With PREADD the output is re - im and re + im instead of re and
// im, for the W16^2 and W16^6 twiddles. With A and B the full sums before
// halving, re - im = (A - B + A[0] - B[0]) / 2 and re + im = (A + B + A[0] +
// B[0]) / 2 exactly, so each is one multi-operand add and not two in a row.
module bic_net_half_butterfly #(
  parameter int ROTATE = 0,
  parameter bit DIFF   = 1'b0,
  parameter bit PREADD = 1'b0
) (
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [25:0] y
);

  logic signed [13:0] a_re;
  logic signed [13:0] a_im;
  logic signed [13:0] b_re;
  logic signed [13:0] b_im;
  logic signed [13:0] turned_re;
  logic signed [13:0] turned_im;

  assign a_re = {{2{a[11]}}, a[11:0]};
  assign a_im = {{2{a[23]}}, a[23:12]};
  assign b_re = {{2{b[11]}}, b[11:0]};
  assign b_im = {{2{b[23]}}, b[23:12]};

  // b after the rotation and the sign of this output
  if (ROTATE == 0) begin : g_plain
    assign turned_re = DIFF ? -b_re : b_re;
    assign turned_im = DIFF ? -b_im : b_im;
  end else if (ROTATE > 0) begin : g_plus_j
    assign turned_re = DIFF ? b_im : -b_im;
    assign turned_im = DIFF ? -b_re : b_re;
  end else begin : g_minus_j
    assign turned_re = DIFF ? -b_im : b_im;
    assign turned_im = DIFF ? b_re : -b_re;
  end

  if (PREADD) begin : g_preadd
    logic signed [13:0] parity_re;
    logic signed [13:0] parity_im;
    logic signed [13:0] difference;
    logic signed [13:0] total;

    assign parity_re = {13'd0, a_re[0] ^ turned_re[0]};
    assign parity_im = {13'd0, a_im[0] ^ turned_im[0]};

    assign difference = a_re + turned_re - a_im - turned_im + parity_re - parity_im;
    assign total      = a_re + turned_re + a_im + turned_im + parity_re + parity_im;

    assign y = {total[13:1], difference[13:1]};
  end else begin : g_sum
    logic signed [13:0] full_re;
    logic signed [13:0] full_im;

    assign full_re = a_re + turned_re + 14'sd1;
    assign full_im = a_im + turned_im + 14'sd1;

    assign y = {full_im[13:1], full_re[13:1]};
  end

endmodule
