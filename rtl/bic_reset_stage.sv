// First stage of a reset synchronizer: clears as soon as the pin falls and sets on the first clock edge after it rises
module bic_reset_stage (
  input  logic clk,
  input  logic async_rst_n,
  output logic first_stage
);

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

endmodule
