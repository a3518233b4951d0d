// Constant W16^M twiddle multiply with one rounding after the complex sum
module bic_net_twiddle #(
  parameter int M       = 1,
  parameter bit INVERSE = 1'b0
) (
  input  logic [23:0] x,
  output logic [23:0] y
);

  // floor(1024*c + 0.5) of cos and sin(2*pi*M/16)
  function automatic int cosine(input int m);
    case (m)
      1:       return 946;
      2:       return 724;
      3:       return 392;
      6:       return -724;
      9:       return -946;
      default: return 1024;
    endcase
  endfunction

  function automatic int sine(input int m);
    case (m)
      1:       return 392;
      2:       return 724;
      3:       return 946;
      6:       return 724;
      9:       return -392;
      default: return 0;
    endcase
  endfunction

  localparam logic signed [11:0] WR = 12'(cosine(M));
  localparam logic signed [11:0] WI = 12'(INVERSE ? sine(M) : -sine(M));

  logic signed [11:0] x_re;
  logic signed [11:0] x_im;
  logic signed [23:0] prod_re;
  logic signed [23:0] prod_im;

  assign x_re = x[11:0];
  assign x_im = x[23:12];

  assign prod_re = x_re * WR - x_im * WI + 24'sd512;
  assign prod_im = x_re * WI + x_im * WR + 24'sd512;

  assign y = {prod_im[21:10], prod_re[21:10]};

endmodule
