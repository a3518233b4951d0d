// The strip's ten macros with their port multiplexers and the read registers
// that drive the tiles. Commands arrive from registers one cycle before the
// macro sees them; the schedule guarantees that at most one user drives a
// port in any cycle. Each read register and each staging row sits behind its
// own clock gate, which the local reset holds open.
module bic_memories (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sequencer
  input  logic         inverse_read,
  input  logic         inverse_staged,
  input  logic [1:0]   inverse_entry,
  input  logic [5:0]   decision_read_address,
  input  logic [5:0]   channel_read_address,
  input  logic         ahead_read,
  input  logic [1:0]   ahead_entry,
  input  logic [5:0]   ahead_address,
  input  logic         forward_read,
  input  logic [5:0]   received_read_address,
  input  logic [5:0]   equalizer_read_address,
  input  logic         result_capture,
  input  logic         result_write,
  input  logic         cleaned_write,
  input  logic [5:0]   result_address,
  input  logic         channel_load,

  // input assembly
  input  logic         row_write,
  input  logic [5:0]   row_address,
  input  logic [383:0] low_beat,
  input  logic [383:0] high_beat,
  input  logic         init_capture,
  input  logic         init_write,
  input  logic [5:0]   init_address,

  // output stage
  input  logic         output_read,
  input  logic [5:0]   output_address,
  output logic [767:0] rx_read_data,
  output logic [127:0] decision_read_data,

  // APB tap access, one macro at a time (bit order l west, l east, r west, r east);
  // the write word of the west macros in the low half, of the east macros in the high half
  input  logic         tap_access,
  input  logic         tap_access_write,
  input  logic [3:0]   tap_select,
  input  logic [5:0]   tap_address,
  input  logic [383:0] tap_write_data,
  output logic [767:0] tap_read_data,

  // tile pins, lane vectors of both sidebands (l in the low half)
  input  logic [127:0] res_dec,
  input  logic [767:0] res_z,
  output logic [127:0] rb_dec,
  output logic [767:0] rb_tap,
  output logic [767:0] eq_rx,
  output logic [767:0] eq_tap
);

  // Lane vectors to macro words: a west word holds lanes 0-3 and 8-11, an east word 4-7 and 12-15
  function automatic logic [191:0] west_word(input logic [383:0] lanes);
    return {lanes[287:192], lanes[95:0]};
  endfunction

  function automatic logic [191:0] east_word(input logic [383:0] lanes);
    return {lanes[383:288], lanes[191:96]};
  endfunction

  function automatic logic [383:0] lanes_of(input logic [191:0] west, input logic [191:0] east);
    return {east[191:96], west[191:96], east[95:0], west[95:0]};
  endfunction

  // received row of the input, both sidebands
  logic [767:0] input_row;

  assign input_row = {high_beat[383:192], low_beat[383:192], high_beat[191:0], low_beat[191:0]};

  // result register
  logic         result_clk;
  logic [127:0] result_dec;
  logic [767:0] result_z;

  bic_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_capture || init_capture || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_dec <= res_dec;
    result_z <= res_z;
  end

  // rx and tap macros, four of each: index 2s + h for sideband s, half h (0 west)
  logic [767:0] rx_write_lanes;
  logic         rx_enable;
  logic         rx_write;
  logic [5:0]   rx_address;
  logic [255:0] rx_read_word [4];
  logic         tap_enable [4];
  logic         tap_write;
  logic [5:0]   tap_row;
  logic [255:0] tap_read_word [4];
  logic         tap_schedule;

  always_comb begin
    rx_enable = forward_read || cleaned_write || row_write || output_read;
    rx_write = cleaned_write || row_write;
    rx_address = output_address;
    if (forward_read) begin
      rx_address = received_read_address;
    end else if (cleaned_write) begin
      rx_address = result_address;
    end else if (row_write) begin
      rx_address = row_address;
    end
    rx_write_lanes = cleaned_write ? result_z : input_row;
  end

  always_comb begin
    tap_schedule = (inverse_read && !inverse_staged) || ahead_read || forward_read;
    tap_write = !tap_schedule && tap_access_write;
    tap_row = tap_address;
    if (forward_read) begin
      tap_row = equalizer_read_address;
    end else if (ahead_read) begin
      tap_row = ahead_address;
    end else if (inverse_read && !inverse_staged) begin
      tap_row = channel_read_address;
    end
    for (int m = 0; m < 4; m++) begin
      tap_enable[m] = tap_schedule || (tap_access && tap_select[m]);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [191:0] rx_word;
      logic [383:0] side_lanes;

      assign side_lanes = rx_write_lanes[384*s +: 384];
      assign rx_word = (h == 0) ? west_word(side_lanes) : east_word(side_lanes);

      bic_sram_64x256 u_rx (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (rx_enable),
        .write     (rx_write),
        .address   (rx_address),
        .write_data({64'd0, rx_word}),
        .read_data (rx_read_word[2*s+h])
      );

      bic_sram_64x256 u_tap (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (tap_enable[2*s+h]),
        .write     (tap_write),
        .address   (tap_row),
        .write_data({64'd0, tap_write_data[192*h +: 192]}),
        .read_data (tap_read_word[2*s+h])
      );
    end

    bic_regfile_64x64 u_dec (
      .clk          (clk),
      .scan_en      (scan_en),
      .write        (result_write || init_write),
      .write_address(result_write ? result_address : init_address),
      .write_data   (result_dec[64*s +: 64]),
      .read         (inverse_read || output_read),
      .read_address (inverse_read ? decision_read_address : output_address),
      .read_data    (decision_read_data[64*s +: 64])
    );

    assign rx_read_data[384*s +: 384] = lanes_of(rx_read_word[2*s][191:0], rx_read_word[2*s+1][191:0]);
    assign tap_read_data[384*s +: 384] = lanes_of(tap_read_word[2*s][191:0], tap_read_word[2*s+1][191:0]);
  end

  // read data is on the macro outputs one cycle after the command; the
  // rb_tap source is decoded to one-hot selects before that cycle
  logic       channel_from_macro;
  logic [3:0] channel_from_stage;
  logic       inverse_read_q;
  logic       ahead_read_q;
  logic [1:0] ahead_entry_q;
  logic       forward_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_read_q <= 1'b0;
      channel_from_macro <= 1'b0;
      channel_from_stage <= '0;
      ahead_read_q <= 1'b0;
      forward_read_q <= 1'b0;
    end else begin
      inverse_read_q <= inverse_read;
      channel_from_macro <= inverse_read && !inverse_staged;
      for (int e = 0; e < 4; e++) begin
        channel_from_stage[e] <= inverse_read && inverse_staged && (inverse_entry == 2'(e));
      end
      ahead_read_q <= ahead_read;
      forward_read_q <= forward_read;
    end
  end

  always_ff @(posedge clk) begin
    ahead_entry_q <= ahead_entry;
  end

  // staged channel rows
  logic [767:0] staging [4];

  for (genvar e = 0; e < 4; e++) begin : g_staging
    logic         staging_clk;
    logic [767:0] row;

    bic_clock_gate u_gate (
      .clk        (clk),
      .enable     ((ahead_read_q && (ahead_entry_q == 2'(e))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      row <= tap_read_data;
    end

    assign staging[e] = row;
  end

  // rows 0 and 8 to 15 carry no channel tap, so the rebuild gives zero there
  logic [767:0] channel_row;

  always_comb begin
    channel_row = {768{channel_from_macro}} & tap_read_data;
    for (int e = 0; e < 4; e++) begin
      channel_row = channel_row | ({768{channel_from_stage[e]}} & staging[e]);
    end
  end

  // tile pin registers
  logic rb_dec_clk;
  logic rb_tap_clk;
  logic eq_rx_clk;
  logic eq_tap_clk;

  bic_clock_gate u_rb_dec_gate (
    .clk        (clk),
    .enable     (inverse_read_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (rb_dec_clk)
  );

  bic_clock_gate u_rb_tap_gate (
    .clk        (clk),
    .enable     (channel_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (rb_tap_clk)
  );

  bic_clock_gate u_eq_rx_gate (
    .clk        (clk),
    .enable     (forward_read_q || row_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (eq_rx_clk)
  );

  bic_clock_gate u_eq_tap_gate (
    .clk        (clk),
    .enable     (forward_read_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (eq_tap_clk)
  );

  always_ff @(posedge rb_dec_clk) begin
    rb_dec <= decision_read_data;
  end

  always_ff @(posedge rb_tap_clk) begin
    rb_tap <= channel_row;
  end

  always_ff @(posedge eq_rx_clk) begin
    if (forward_read_q) begin
      eq_rx <= rx_read_data;
    end else begin
      eq_rx <= input_row;
    end
  end

  always_ff @(posedge eq_tap_clk) begin
    eq_tap <= tap_read_data;
  end

endmodule
