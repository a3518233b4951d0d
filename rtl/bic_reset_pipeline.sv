// Synchronized clk-domain reset, registered out to every tile and the strip with equal depth
module bic_reset_pipeline (
  input  logic        clk,
  input  logic        clk_rst_n,
  output logic [15:0] tile_rst_n,
  output logic        strip_rst_n
);

  logic       trunk_q;
  logic [1:0] row_q;

  // Stage 1 at the strip center, stage 2 per tile row, stage 3 per tile.
  // The strip's copy sits at the same depth, so everything leaves reset together.
  always_ff @(posedge clk) begin
    trunk_q <= clk_rst_n;
  end

  always_ff @(posedge clk) begin
    row_q[0] <= trunk_q;
    row_q[1] <= trunk_q;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      tile_rst_n[i] <= row_q[0];
      tile_rst_n[i+8] <= row_q[1];
    end
    strip_rst_n <= row_q[0];
  end

endmodule
