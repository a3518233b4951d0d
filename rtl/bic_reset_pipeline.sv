// Synchronized clk-domain reset, registered out to every tile and the strip with equal depth
module bic_reset_pipeline (
  input  logic        clk,
  input  logic        clk_rst_n,
  output logic [15:0] tile_rst_n,
  output logic        strip_rst_n
);

  logic       trunk_q;
  logic [1:0] strip_q;

  // Stage 1 at the strip center, stage 2 beside each tile
  always_ff @(posedge clk) begin
    trunk_q <= clk_rst_n;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      tile_rst_n[i] <= trunk_q;
    end
    strip_q[0] <= trunk_q;
  end

  // Each tile registers rst_n twice more inside, so the strip's copy takes
  // two extra stages to release in the same cycle as the tiles' logic.
  always_ff @(posedge clk) begin
    strip_q[1] <= strip_q[0];
    strip_rst_n <= strip_q[1];
  end

endmodule
