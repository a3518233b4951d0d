// Both resets at their minimum lengths from an all-X start; control outputs watched for X after release
`timescale 1ns/1ps

module reset_xprop_tb;

  localparam real CLK_PERIOD = 0.680;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RST_N_NS = 7 * CLK_PERIOD;
  localparam int EARLIEST_BUNDLE_PCLK = 6;
  localparam real TIMEOUT_NS = 4000.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [383:0] in_data = '0;
  logic out_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [8:0] scan_out;
  logic in_ready;
  logic out_valid;
  logic out_first;
  logic [447:0] out_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  bic_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_first    (in_first),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_first   (out_first),
    .out_data    (out_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  real presetn_ns;
  real release_ns = -1.0;
  real in_ready_ns = -1.0;
  real status_ns = -1.0;
  int pclk_edges = 0;
  int unknown = 0;
  int early = 0;

  // resets from time 0, each for its own length
  initial begin
    if (!$value$plusargs("presetn_ns=%f", presetn_ns)) presetn_ns = 3 * PCLK_PERIOD;
    $display("XPROP rst_n low %.2f ns, presetn low %.2f ns", RST_N_NS, presetn_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(RST_N_NS) rst_n = 1'b1;
      #(presetn_ns) presetn = 1'b1;
    join
    release_ns = $realtime;
  end

  always @(posedge pclk) begin
    if (release_ns >= 0.0) pclk_edges <= pclk_edges + 1;
  end

  // Outputs of each domain from its own reset's release; in_ready low until a bundle can have crossed after the
  // later one
  real clk_release_ns = -1.0;
  real pclk_release_ns = -1.0;
  always @(posedge rst_n) clk_release_ns = $realtime;
  always @(posedge presetn) pclk_release_ns = $realtime;

  always @(negedge clk) begin
    if (clk_release_ns >= 0.0) begin
      if ($isunknown({in_ready, out_valid, out_first}) || (pclk_release_ns >= 0.0 && $isunknown({apb_pready, apb_pslverr}))) begin
        if (unknown < 5) begin
          $display("XPROP unknown at %.3f ns: in_ready %b out_valid %b out_first %b apb_pready %b apb_pslverr %b",
                   $realtime, in_ready, out_valid, out_first, apb_pready, apb_pslverr);
        end
        unknown++;
      end
      if (in_ready === 1'b1 && in_ready_ns < 0.0) begin
        in_ready_ns = $realtime;
        if (release_ns < 0.0 || pclk_edges < EARLIEST_BUNDLE_PCLK) begin
          $display("XPROP in_ready high at %.3f ns, %0d pclk edges after release, before any bundle", $realtime, pclk_edges);
          early++;
        end
      end
    end
  end

  // STATUS polled until the datapath is ready
  initial begin
    wait (release_ns >= 0.0);
    while (status_ns < 0.0 && $realtime < release_ns + TIMEOUT_NS) begin
      @(posedge pclk);
      apb_psel <= 1'b1;
      apb_paddr <= 13'h00C;
      @(posedge pclk);
      apb_penable <= 1'b1;
      do @(posedge pclk); while (apb_pready !== 1'b1 && $realtime < release_ns + TIMEOUT_NS);
      if (apb_pready === 1'b1 && apb_pslverr === 1'b0 && apb_prdata[0] === 1'b1) status_ns = $realtime;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
    repeat (20) @(posedge pclk);
    $display("FIGURE release_ns %.3f", release_ns);
    $display("FIGURE in_ready_rise_ns %.3f", in_ready_ns < 0.0 ? -1.0 : in_ready_ns - release_ns);
    $display("FIGURE status_ready_ns %.3f", status_ns < 0.0 ? -1.0 : status_ns - release_ns);
    $display("FIGURE unknown_samples %0d", unknown);
    $display("FIGURE early_in_ready %0d", early);
    $display("XPROP END");
    $finish;
  end

endmodule
