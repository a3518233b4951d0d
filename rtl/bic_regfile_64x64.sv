// 64x64 register file, one read and one write port on the same clock; read data is valid the cycle after a read
// Each port's clock runs only in cycles with an access, since its clock pin draws the port's power on every
// edge; scan_en opens both gates for shift.
module bic_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic read_clk;
  logic write_clk;

  bic_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  bic_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in (read_address),
    .ren_in   (read),
    .rclk     (read_clk),
    .waddr_in (write_address),
    .wen_in   (write),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .wclk     (write_clk)
  );

endmodule
