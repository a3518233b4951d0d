// Reset synchronizers of both clock domains, each pin also carried into the other domain
module bic_reset_ctrl (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic clk_rst_n,
  output logic pclk_rst_n,
  output logic clk_rst_in_pclk_n,
  output logic pclk_rst_in_clk_n
);

  // own domains
  bic_reset_sync u_clk_rst (
    .clk        (clk),
    .async_rst_n(rst_n),
    .sync_rst_n (clk_rst_n)
  );

  bic_reset_sync u_pclk_rst (
    .clk        (pclk),
    .async_rst_n(presetn),
    .sync_rst_n (pclk_rst_n)
  );

  // other domains, for the APB handshake
  bic_reset_sync u_clk_rst_in_pclk (
    .clk        (pclk),
    .async_rst_n(rst_n),
    .sync_rst_n (clk_rst_in_pclk_n)
  );

  bic_reset_sync u_pclk_rst_in_clk (
    .clk        (clk),
    .async_rst_n(presetn),
    .sync_rst_n (pclk_rst_in_clk_n)
  );

endmodule
