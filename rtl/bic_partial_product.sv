// First stage of a 12 x 12 signed multiply: two registered 12 x 6 partial products
module bic_partial_product (
  input  logic               clk,
  input  logic signed [11:0] multiplicand,
  input  logic signed [11:0] multiplier,
  output logic signed [17:0] high,
  output logic signed [17:0] low
);

  // product = high * 64 + low, with the low six multiplier bits unsigned
  always_ff @(posedge clk) begin
    high <= multiplicand * $signed(multiplier[11:6]);
    low <= multiplicand * $signed({1'b0, multiplier[5:0]});
  end

endmodule
