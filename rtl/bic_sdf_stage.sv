// One radix-2 single-path delay-feedback stage with a rounded butterfly and an optional -j/+j turn
module bic_sdf_stage #(
  parameter int DELAY = 1
) (
  input  logic        clk,
  input  logic [23:0] sample_in,
  input  logic        take_sum,
  input  logic        rotate,
  input  logic        inverse,
  output logic [23:0] sample_out
);

  logic [23:0]        line [DELAY];
  logic signed [11:0] head_re;
  logic signed [11:0] head_im;
  logic signed [11:0] in_re;
  logic signed [11:0] in_im;
  logic signed [12:0] sum_re;
  logic signed [12:0] sum_im;
  logic signed [12:0] diff_re;
  logic signed [12:0] diff_im;
  logic [23:0]        turned;

  assign head_re = line[DELAY-1][11:0];
  assign head_im = line[DELAY-1][23:12];
  assign in_re = sample_in[11:0];
  assign in_im = sample_in[23:12];

  // butterfly, the earlier sample first; the +1 is the round half up of rnd(v, 1)
  assign sum_re = head_re + in_re + 13'sd1;
  assign sum_im = head_im + in_im + 13'sd1;
  assign diff_re = head_re - in_re + 13'sd1;
  assign diff_im = head_im - in_im + 13'sd1;

  // +j for inverse frames, -j for forward frames
  assign turned = inverse ? {head_re, -head_im} : {-head_re, head_im};

  // delay line
  always_ff @(posedge clk) begin
    line[0] <= take_sum ? {diff_im[12:1], diff_re[12:1]} : sample_in;
  end

  for (genvar i = 1; i < DELAY; i++) begin : g_line
    always_ff @(posedge clk) begin
      line[i] <= line[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (take_sum) begin
      sample_out <= {sum_im[12:1], sum_re[12:1]};
    end else if (rotate) begin
      sample_out <= turned;
    end else begin
      sample_out <= line[DELAY-1];
    end
  end

endmodule
