// Constant W16^M twiddle multiply with one rounding after the complex sum. An
// input holds u in 12:0 and v in 25:13. For W16^2 and W16^6, whose parts are
// equal in size, u is re - im and v is re + im, so each output part takes a
// single constant. Otherwise u and v are the sign-extended re and im. The
// real and the imaginary product read their own input, which callers may
// feed from separate register copies of the same value to halve the loads.
module bic_net_twiddle #(
  parameter int M       = 1,
  parameter bit INVERSE = 1'b0
) (
  input  logic [25:0] x_real,
  input  logic [25:0] x_imaginary,
  output logic [53:0] y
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

  localparam int  WR       = cosine(M);
  localparam int  WI       = INVERSE ? sine(M) : -sine(M);
  localparam bit  PREADDED = M % 4 == 2;
  localparam bit  SAME     = WR == WI;

  // re = WR*re - WI*im and im = WI*re + WR*im, in terms of u and v
  localparam int RE_U = !PREADDED ? WR  : (SAME ? WR : 0);
  localparam int RE_V = !PREADDED ? -WI : (SAME ? 0 : WR);
  localparam int IM_U = !PREADDED ? WI  : (SAME ? 0 : -WR);
  localparam int IM_V = !PREADDED ? WR  : (SAME ? WR : 0);

  bic_net_product #(
    .CU(RE_U),
    .CV(RE_V)
  ) u_real (
    .u(x_real[12:0]),
    .v(x_real[25:13]),
    .y(y[26:0])
  );

  bic_net_product #(
    .CU(IM_U),
    .CV(IM_V)
  ) u_imaginary (
    .u(x_imaginary[12:0]),
    .v(x_imaginary[25:13]),
    .y(y[53:27])
  );

endmodule
