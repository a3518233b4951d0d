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

  // other domains, for the APB handshake. Each pin clears a first stage of
  // the destination clock at once, and one flop of that clock samples it, so
  // the handshake half is cleared and released on that clock's edges and none
  // of its registers sees the other domain's pin change between edges. The
  // two flops resolve the release as an own-domain synchronizer does, so the
  // half leaves reset on the second edge after the pin rises. The first stage
  // sets only on an edge after the pin rises, so the flop behind it takes even
  // a pulse that falls between two edges.
  logic clk_rst_in_pclk_first_n;
  logic pclk_rst_in_clk_first_n;

  bic_reset_stage u_clk_rst_in_pclk (
    .clk        (pclk),
    .async_rst_n(rst_n),
    .first_stage(clk_rst_in_pclk_first_n)
  );

  bic_reset_stage u_pclk_rst_in_clk (
    .clk        (clk),
    .async_rst_n(presetn),
    .first_stage(pclk_rst_in_clk_first_n)
  );

  always_ff @(posedge pclk) begin
    clk_rst_in_pclk_n <= clk_rst_in_pclk_first_n;
  end

  always_ff @(posedge clk) begin
    pclk_rst_in_clk_n <= pclk_rst_in_clk_first_n;
  end

endmodule
