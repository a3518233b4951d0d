// Reorder buffer of both sidebands' squarer outputs, natural column order in, bit-reversed order out.
// A sample leaves 9 to 18 cycles after it arrives, so up to nine are live and frames overlap.
// Each column has a fixed slot per frame parity; the two slot tables were chosen so that
// back-to-back frames never reuse a slot before it is read, with ten slots in all. Column 12
// is read in the cycle it arrives and bypasses the slots.
module bic_reorder (
  input  logic        clk,
  input  logic        clk_output,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_valid_next,
  input  logic [3:0]  write_column_next,
  input  logic        write_parity_next,
  input  logic [3:0]  read_position_next,
  input  logic        read_parity_next,
  input  logic [21:0] sample_in,
  output logic [21:0] sample_out
);

  localparam int SLOTS = 10;

  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] read_slot;
  logic             bypass;
  logic [SLOTS-1:0] clk_slot;
  logic [21:0]      slot_data [SLOTS];
  logic [21:0]      read_data;

  // address decode, one cycle ahead
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      write_slot[s] <= write_valid_next && (write_column_next != 4'd12) && (slot_of(write_parity_next, write_column_next) == 4'(s));
    end
    for (int s = 0; s < SLOTS; s++) begin
      read_slot[s] <= (read_position_next != 4'd3) && (slot_of(read_parity_next, reversed(read_position_next)) == 4'(s));
    end
    bypass <= read_position_next == 4'd3;
  end

  // slots, each behind its own clock gate
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [21:0] data;

    bic_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_slot[s] | reset),
      .test_enable(scan_en),
      .gated_clk  (clk_slot[s])
    );

    always_ff @(posedge clk_slot[s]) begin
      data <= sample_in;
    end

    assign slot_data[s] = data;
  end

  // one-hot read select, an and-or tree
  always_comb begin
    read_data = bypass ? sample_in : 22'd0;
    for (int s = 0; s < SLOTS; s++) begin
      read_data = read_data | (read_slot[s] ? slot_data[s] : 22'd0);
    end
  end

  always_ff @(posedge clk_output) begin
    sample_out <= read_data;
  end

  function automatic logic [3:0] reversed(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic logic [3:0] slot_of(input logic parity, input logic [3:0] column);
    logic [3:0] even_frame [16];
    logic [3:0] odd_frame [16];
    even_frame = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd0, 4'd8, 4'd4, 4'd0, 4'd2, 4'd8, 4'd6};
    odd_frame = '{4'd8, 4'd1, 4'd0, 4'd5, 4'd9, 4'd3, 4'd2, 4'd7, 4'd4, 4'd6, 4'd8, 4'd9, 4'd0, 4'd4, 4'd0, 4'd8};
    return parity ? odd_frame[column] : even_frame[column];
  endfunction

  // Sample lifetime in the buffer for each column. A slot written again before the
  // lifetime of its last sample has passed would lose that sample.
  function automatic int lifetime(input logic [3:0] column);
    return 9 + int'(reversed(column)) - int'(column);
  endfunction

  // The check looks back up to 18 cycles, with nested past values to keep each step short.
  // Unknown values from before the reset count as no write, and the power-up state that a clock event at
  // time zero samples is not judged.
  for (genvar age = 1; age < 19; age++) begin : g_check
    if (age < 10) begin : g_near
      a_no_overwrite: assert property (@(posedge clk) disable iff (reset !== 1'b0 || $time == 0) !((|(write_slot & $past(write_slot, age))) === 1'b1 && lifetime($past(write_column_next, age + 1)) > age))
        else $error("reorder slot overwritten %0d cycles after its write", age);
    end else begin : g_far
      a_no_overwrite: assert property (@(posedge clk) disable iff (reset !== 1'b0 || $time == 0) !((|(write_slot & $past($past(write_slot, 9), age - 9))) === 1'b1 && lifetime($past($past(write_column_next, 9), age - 8)) > age))
        else $error("reorder slot overwritten %0d cycles after its write", age);
    end
  end

endmodule
