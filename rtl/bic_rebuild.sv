// Rebuilt bin X = H * d of one sideband, as shifts and adds over two register stages
module bic_rebuild (
  input  logic        clk,
  input  logic [23:0] tap,
  input  logic [3:0]  decision,
  output logic [23:0] rebuilt
);

  logic signed [13:0] re_times_i;
  logic signed [13:0] re_times_q;
  logic signed [13:0] im_times_i;
  logic signed [13:0] im_times_q;
  logic signed [14:0] real_sum;
  logic signed [14:0] imag_sum;

  // tap part times one Gray level
  always_ff @(posedge clk) begin
    re_times_i <= scale(tap[11:0], decision[1:0]);
    re_times_q <= scale(tap[11:0], decision[3:2]);
    im_times_i <= scale(tap[23:12], decision[1:0]);
    im_times_q <= scale(tap[23:12], decision[3:2]);
  end

  // X.re = rnd(re*dI - im*dQ, 3), X.im = rnd(re*dQ + im*dI, 3)
  assign real_sum = 15'(re_times_i) - 15'(im_times_q) + 15'sd4;
  assign imag_sum = 15'(re_times_q) + 15'(im_times_i) + 15'sd4;

  always_ff @(posedge clk) begin
    rebuilt <= {imag_sum[14:3], real_sum[14:3]};
  end

  // All four products are formed and one is picked, so a zero tap gives zero
  // even where the strip leaves the decision of an empty row undefined.
  function automatic logic [13:0] scale(input logic [11:0] part, input logic [1:0] level);
    logic signed [13:0] single;
    logic signed [13:0] triple;
    single = 14'($signed(part));
    triple = single + (single <<< 1);
    return level[1] ? (level[0] ? single : triple) : (level[0] ? -single : -triple);
  endfunction

endmodule
