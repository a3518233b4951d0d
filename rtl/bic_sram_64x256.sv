// Single-port 64x256 SRAM; read data is valid the cycle after a read
// The macro's clock runs only in cycles with an access, since its clock pin draws the macro's power on every
// edge; scan_en opens the gate for shift.
module bic_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  bic_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (macro_clk),
    .ce_in  (enable)
  );

endmodule
