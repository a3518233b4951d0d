// Output stage. Finished pairs leave in the order they were taken, which is
// their arrival order. Each row is read from rx and dec in a free cycle into
// two beat registers and sent as two beats through the output register,
// which sits at the east pins; the next read waits until both have gone, and
// the pair's buffer is freed with its last beat.
module bic_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pair_done,
  input  logic         slot_next,
  output logic         output_read,
  output logic [5:0]   output_address,
  output logic [3:0]   output_pointer,
  input  logic [767:0] rx_read_data,
  input  logic [127:0] decision_read_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic [447:0] out_data
);

  logic [3:0] done_count;
  logic [2:0] read_row;
  logic       rows_read;
  logic       capture;
  logic       load;
  logic       second_beat;
  logic       last_row;
  logic       read_next;
  logic       accept;
  logic       pair_sent;

  logic [3:0] done_if_sent;
  logic [3:0] done_if_held;

  // out_ready only selects between two counts worked out from registers
  assign done_if_held = done_count + 4'(pair_done);
  assign done_if_sent = done_count + 4'(pair_done) - 4'd1;
  assign accept = out_valid && out_ready;
  assign pair_sent = accept && second_beat && last_row;
  assign read_next = (done_count != 4'd0) && !rows_read && !out_valid && !output_read && !capture && !load
                     && slot_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
      output_pointer <= '0;
      read_row <= 3'd1;
      rows_read <= 1'b0;
      output_read <= 1'b0;
      capture <= 1'b0;
      load <= 1'b0;
      out_valid <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      done_count <= pair_sent ? done_if_sent : done_if_held;
      output_read <= read_next;
      capture <= output_read;
      load <= capture;
      if (read_next) begin
        read_row <= (read_row == 3'd7) ? 3'd1 : read_row + 3'd1;
        rows_read <= read_row == 3'd7;
      end
      if (pair_sent) begin
        output_pointer <= output_pointer + 4'd1;
        rows_read <= 1'b0;
      end
      if (load) begin
        out_valid <= 1'b1;
        second_beat <= 1'b0;
      end else if (accept && !second_beat) begin
        second_beat <= 1'b1;
      end else if (accept) begin
        out_valid <= 1'b0;
      end
    end
  end

  logic [2:0] read_row_q;

  always_ff @(posedge clk) begin
    if (read_next) begin
      output_address <= {output_pointer[2:0], read_row - 3'd1};
      read_row_q <= read_row;
    end
    if (output_read) begin
      last_row <= read_row_q == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
    end else if (output_read) begin
      out_first <= read_row_q == 3'd1;
    end else if (accept) begin
      out_first <= 1'b0;
    end
  end

  // beat 0 holds lanes 0-7, beat 1 lanes 8-15
  function automatic logic [447:0] beat_of(input logic [767:0] z, input logic [127:0] dec, input int half);
    return {dec[64+32*half +: 32], dec[32*half +: 32], z[384+192*half +: 192], z[192*half +: 192]};
  endfunction

  // beat registers, loaded from the macros
  logic         row_clk;
  logic [447:0] first_data;
  logic [447:0] second_data;

  bic_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (capture || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    first_data <= beat_of(rx_read_data, decision_read_data, 0);
    second_data <= beat_of(rx_read_data, decision_read_data, 1);
  end

  // Output register
  // The gate opens on registered state alone, while the first beat waits, and out_ready picks the second
  // beat at the register's input. With out_ready at the gate's enable, the port's budget and the gate's
  // early clock left that path 39 ps short at the slow corner.
  logic out_clk;

  bic_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (load || (out_valid && !second_beat) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load) begin
      out_data <= first_data;
    end else if (out_ready || !rst_n) begin
      out_data <= second_data;
    end
  end

endmodule
