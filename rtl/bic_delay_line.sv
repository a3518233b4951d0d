// Plain register delay line
module bic_delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= data_in;
  end

  for (genvar i = 1; i < DEPTH; i++) begin : g_line
    always_ff @(posedge clk) begin
      line[i] <= line[i-1];
    end
  end

  assign data_out = line[DEPTH-1];

endmodule
