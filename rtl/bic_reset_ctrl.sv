// Reset synchronizers of both clock domains, each pin also carried into the other domain on its clock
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

  // other domains, for the APB handshake. Each synchronizer takes its pin at
  // once, and one more flop of the destination clock takes its output, so the
  // handshake half is cleared and released on that clock's edges and none of
  // its registers sees the other domain's pin change between edges. The
  // synchronizer holds its output low until the second edge after the pin
  // rises, so that flop takes even a pulse that falls between two edges.
  logic clk_rst_in_pclk_held_n;
  logic pclk_rst_in_clk_held_n;

  bic_reset_sync u_clk_rst_in_pclk (
    .clk        (pclk),
    .async_rst_n(rst_n),
    .sync_rst_n (clk_rst_in_pclk_held_n)
  );

  bic_reset_sync u_pclk_rst_in_clk (
    .clk        (clk),
    .async_rst_n(presetn),
    .sync_rst_n (pclk_rst_in_clk_held_n)
  );

  always_ff @(posedge pclk) begin
    clk_rst_in_pclk_n <= clk_rst_in_pclk_held_n;
  end

  always_ff @(posedge clk) begin
    pclk_rst_in_clk_n <= pclk_rst_in_clk_held_n;
  end

endmodule
