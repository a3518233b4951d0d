// Rounded radix-2 butterfly on operands in the twiddle rank's carry-save form,
// optionally turning b by +j or -j. A part of 27 bits holds its value as the
// 13-bit sum of bits 12:0, bits 25:13 and bit 26.
module bic_net_carry_save_butterfly #(
  parameter int ROTATE = 0
) (
  input  logic [53:0] a,
  input  logic [53:0] b,
  output logic [23:0] sum,
  output logic [23:0] diff
);

  logic [12:0] sum_re;
  logic [12:0] sum_im;
  logic [12:0] diff_re;
  logic [12:0] diff_im;

  function automatic logic [12:0] value(input logic [26:0] part);
    return part[12:0] + part[25:13] + 13'(part[26]);
  endfunction

  // Each sum is one multi-operand add, with the +1 of rnd(v, 1)
  if (ROTATE == 0) begin : g_plain
    assign sum_re  = value(a[26:0]) + value(b[26:0]) + 13'd1;
    assign sum_im  = value(a[53:27]) + value(b[53:27]) + 13'd1;
    assign diff_re = value(a[26:0]) - value(b[26:0]) + 13'd1;
    assign diff_im = value(a[53:27]) - value(b[53:27]) + 13'd1;
  end else if (ROTATE > 0) begin : g_plus_j
    assign sum_re  = value(a[26:0]) - value(b[53:27]) + 13'd1;
    assign sum_im  = value(a[53:27]) + value(b[26:0]) + 13'd1;
    assign diff_re = value(a[26:0]) + value(b[53:27]) + 13'd1;
    assign diff_im = value(a[53:27]) - value(b[26:0]) + 13'd1;
  end else begin : g_minus_j
    assign sum_re  = value(a[26:0]) + value(b[53:27]) + 13'd1;
    assign sum_im  = value(a[53:27]) - value(b[26:0]) + 13'd1;
    assign diff_re = value(a[26:0]) - value(b[53:27]) + 13'd1;
    assign diff_im = value(a[53:27]) + value(b[26:0]) + 13'd1;
  end

  assign sum  = {sum_im[12:1], sum_re[12:1]};
  assign diff = {diff_im[12:1], diff_re[12:1]};

endmodule
