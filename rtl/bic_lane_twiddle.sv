// W256^(n2*k1) or its conjugate for this lane, from a quarter-wave table, three cycles after the column
module bic_lane_twiddle #(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic        clk,
  input  logic [3:0]  lane,
  input  logic [3:0]  column,
  output logic [23:0] twiddle
);

  logic [7:0]  angle;
  logic [1:0]  quadrant;
  logic [10:0] table_cosine;
  logic [10:0] table_sine;
  logic [10:0] cosine;
  logic [10:0] sine;
  logic [11:0] plus_cosine;
  logic [11:0] plus_sine;
  logic [11:0] minus_cosine;
  logic [11:0] minus_sine;
  logic [11:0] twiddle_re;
  logic [11:0] twiddle_im;

  // n2 * k1 needs no wrap, it is at most 225
  always_ff @(posedge clk) begin
    angle <= column * lane;
  end

  bic_twiddle_rom u_rom (
    .angle (angle[5:0]),
    .cosine(table_cosine),
    .sine  (table_sine)
  );

  always_ff @(posedge clk) begin
    quadrant <= angle[7:6];
    cosine <= table_cosine;
    sine <= table_sine;
  end

  // turn by the quadrant, then take exp(-j*theta) or exp(+j*theta)
  assign plus_cosine = {1'b0, cosine};
  assign plus_sine = {1'b0, sine};
  assign minus_cosine = -plus_cosine;
  assign minus_sine = -plus_sine;

  always_comb begin
    unique case (quadrant)
      2'd0: begin
        twiddle_re = plus_cosine;
        twiddle_im = CONJUGATE ? plus_sine : minus_sine;
      end
      2'd1: begin
        twiddle_re = minus_sine;
        twiddle_im = CONJUGATE ? plus_cosine : minus_cosine;
      end
      2'd2: begin
        twiddle_re = minus_cosine;
        twiddle_im = CONJUGATE ? minus_sine : plus_sine;
      end
      default: begin
        twiddle_re = plus_sine;
        twiddle_im = CONJUGATE ? minus_cosine : plus_cosine;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    twiddle <= {twiddle_im, twiddle_re};
  end

endmodule
