// Beat-interference canceller: sixteen lane tiles around the center strip
module bic_top (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [383:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic [447:0] out_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [12:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // resets
  logic        clk_rst_n;
  logic        pclk_rst_n;
  logic        clk_rst_in_pclk_n;
  logic        pclk_rst_in_clk_n;
  logic [15:0] tile_rst_n;
  logic        strip_rst_n;

  bic_reset_ctrl u_reset_ctrl (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .clk_rst_n        (clk_rst_n),
    .pclk_rst_n       (pclk_rst_n),
    .clk_rst_in_pclk_n(clk_rst_in_pclk_n),
    .pclk_rst_in_clk_n(pclk_rst_in_clk_n)
  );

  bic_reset_pipeline u_reset_pipeline (
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .tile_rst_n (tile_rst_n),
    .strip_rst_n(strip_rst_n)
  );

  // APB registers
  logic        cfg_ready;
  logic [11:0] cfg_leak;
  logic [3:0]  cfg_shift;
  logic        cfg_bank;
  logic        tap_req;
  logic        tap_write;
  logic [9:0]  tap_index;
  logic [23:0] tap_wdata;
  logic        tap_ack;
  logic [23:0] tap_rdata;
  logic        tap_error;
  logic [1:0]  bank_busy;
  logic [7:0]  pass_latency;

  bic_apb u_apb (
    .pclk                 (pclk),
    .pclk_rst_n           (pclk_rst_n),
    .clk_rst_in_pclk_n    (clk_rst_in_pclk_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk),
    .clk_rst_n            (clk_rst_n),
    .pclk_rst_in_clk_n    (pclk_rst_in_clk_n),
    .datapath_out_of_reset(strip_rst_n),
    .cfg_ready            (cfg_ready),
    .cfg_leak             (cfg_leak),
    .cfg_shift            (cfg_shift),
    .cfg_bank             (cfg_bank),
    .tap_req              (tap_req),
    .tap_write            (tap_write),
    .tap_index            (tap_index),
    .tap_wdata            (tap_wdata),
    .tap_ack              (tap_ack),
    .tap_rdata            (tap_rdata),
    .tap_error            (tap_error),
    .bank_busy            (bank_busy),
    .pass_latency         (pass_latency),
    .scan_en              (scan_en)
  );

  // pass sequencer
  logic [3:0]  complete_pointer;
  logic        pair_done;
  logic        inverse_read;
  logic        inverse_staged;
  logic [1:0]  inverse_entry;
  logic [5:0]  decision_read_address;
  logic [5:0]  channel_read_address;
  logic        ahead_read;
  logic [1:0]  ahead_entry;
  logic [5:0]  ahead_address;
  logic        forward_read;
  logic [5:0]  received_read_address;
  logic [5:0]  equalizer_read_address;
  logic        result_capture;
  logic        result_write;
  logic        cleaned_write;
  logic [5:0]  result_address;
  logic        channel_load;
  logic        input_slot_ahead;
  logic        output_slot_next;
  logic        tap_slot_next;
  logic        seq_inv_valid;
  logic        seq_inv_first;
  logic [11:0] tile_leak;
  logic [3:0]  tile_shift;
  logic        inverse_active;
  logic        forward_active;

  bic_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (strip_rst_n),
    .cfg_leak              (cfg_leak),
    .cfg_shift             (cfg_shift),
    .cfg_bank              (cfg_bank),
    .complete_pointer      (complete_pointer),
    .pair_done             (pair_done),
    .inverse_read          (inverse_read),
    .inverse_staged        (inverse_staged),
    .inverse_entry         (inverse_entry),
    .decision_read_address (decision_read_address),
    .channel_read_address  (channel_read_address),
    .ahead_read            (ahead_read),
    .ahead_entry           (ahead_entry),
    .ahead_address         (ahead_address),
    .forward_read          (forward_read),
    .received_read_address (received_read_address),
    .equalizer_read_address(equalizer_read_address),
    .result_capture        (result_capture),
    .result_write          (result_write),
    .cleaned_write         (cleaned_write),
    .result_address        (result_address),
    .channel_load          (channel_load),
    .input_slot_ahead      (input_slot_ahead),
    .output_slot_next      (output_slot_next),
    .tap_slot_next         (tap_slot_next),
    .seq_inv_valid         (seq_inv_valid),
    .seq_inv_first         (seq_inv_first),
    .tile_leak             (tile_leak),
    .tile_shift            (tile_shift),
    .inverse_active        (inverse_active),
    .forward_active        (forward_active),
    .bank_busy             (bank_busy),
    .pass_latency          (pass_latency)
  );

  // input assembly
  logic         row_write;
  logic [5:0]   row_address;
  logic [383:0] low_beat;
  logic [383:0] high_beat;
  logic         seq_init_valid;
  logic         init_capture;
  logic         init_write;
  logic [5:0]   init_address;
  logic [3:0]   output_pointer;

  bic_input u_input (
    .clk             (clk),
    .rst_n           (strip_rst_n),
    .scan_en         (scan_en),
    .cfg_ready       (cfg_ready),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .slot_ahead      (input_slot_ahead),
    .output_pointer  (output_pointer),
    .complete_pointer(complete_pointer),
    .row_write       (row_write),
    .row_address     (row_address),
    .low_beat        (low_beat),
    .high_beat       (high_beat),
    .seq_init_valid  (seq_init_valid),
    .init_capture    (init_capture),
    .init_write      (init_write),
    .init_address    (init_address)
  );

  // output stage
  logic         output_read;
  logic [5:0]   output_address;
  logic [767:0] rx_read_data;
  logic [127:0] decision_read_data;

  bic_output u_output (
    .clk               (clk),
    .rst_n             (strip_rst_n),
    .scan_en           (scan_en),
    .pair_done         (pair_done),
    .slot_next         (output_slot_next),
    .output_read       (output_read),
    .output_address    (output_address),
    .output_pointer    (output_pointer),
    .rx_read_data      (rx_read_data),
    .decision_read_data(decision_read_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_first         (out_first),
    .out_data          (out_data)
  );

  // APB tap access
  logic         tap_access;
  logic         tap_access_write;
  logic [3:0]   tap_select;
  logic [5:0]   tap_address;
  logic [383:0] tap_write_data;
  logic [767:0] tap_read_data;

  bic_tap_stage u_tap_stage (
    .clk             (clk),
    .rst_n           (strip_rst_n),
    .scan_en         (scan_en),
    .tap_req         (tap_req),
    .tap_write       (tap_write),
    .tap_index       (tap_index),
    .tap_wdata       (tap_wdata),
    .tap_ack         (tap_ack),
    .tap_rdata       (tap_rdata),
    .tap_error       (tap_error),
    .bank_busy       (bank_busy),
    .slot_next       (tap_slot_next),
    .tap_access      (tap_access),
    .tap_access_write(tap_access_write),
    .tap_select      (tap_select),
    .tap_address     (tap_address),
    .tap_write_data  (tap_write_data),
    .tap_read_data   (tap_read_data)
  );

  // memories and the tile pin registers
  logic [127:0] res_dec;
  logic [767:0] res_z;
  logic [127:0] rb_dec;
  logic [767:0] rb_tap;
  logic [767:0] eq_rx;
  logic [767:0] eq_tap;

  bic_memories u_memories (
    .clk                   (clk),
    .rst_n                 (strip_rst_n),
    .scan_en               (scan_en),
    .inverse_read          (inverse_read),
    .inverse_staged        (inverse_staged),
    .inverse_entry         (inverse_entry),
    .decision_read_address (decision_read_address),
    .channel_read_address  (channel_read_address),
    .ahead_read            (ahead_read),
    .ahead_entry           (ahead_entry),
    .ahead_address         (ahead_address),
    .forward_read          (forward_read),
    .received_read_address (received_read_address),
    .equalizer_read_address(equalizer_read_address),
    .result_capture        (result_capture),
    .result_write          (result_write),
    .cleaned_write         (cleaned_write),
    .result_address        (result_address),
    .channel_load          (channel_load),
    .row_write             (row_write),
    .row_address           (row_address),
    .low_beat              (low_beat),
    .high_beat             (high_beat),
    .init_capture          (init_capture),
    .init_write            (init_write),
    .init_address          (init_address),
    .output_read           (output_read),
    .output_address        (output_address),
    .rx_read_data          (rx_read_data),
    .decision_read_data    (decision_read_data),
    .tap_access            (tap_access),
    .tap_access_write      (tap_access_write),
    .tap_select            (tap_select),
    .tap_address           (tap_address),
    .tap_write_data        (tap_write_data),
    .tap_read_data         (tap_read_data),
    .res_dec               (res_dec),
    .res_z                 (res_z),
    .rb_dec                (rb_dec),
    .rb_tap                (rb_tap),
    .eq_rx                 (eq_rx),
    .eq_tap                (eq_tap)
  );

  // cross-lane networks, one of each per sideband (l, r)
  logic [383:0] xi_out [2];
  logic [383:0] xi_in [2];
  logic [191:0] xf_out [2];
  logic [383:0] xf_in [2];

  for (genvar s = 0; s < 2; s++) begin : g_network
    bic_inv_network u_inverse (
      .clk     (clk),
      .rst_n   (strip_rst_n),
      .scan_en (scan_en),
      .active  (inverse_active),
      .in_data (xi_out[s]),
      .out_data(xi_in[s])
    );

    bic_fwd_network u_forward (
      .clk     (clk),
      .rst_n   (strip_rst_n),
      .scan_en (scan_en),
      .active  (forward_active),
      .in_data (xf_out[s]),
      .out_data(xf_in[s])
    );
  end

  // tiles 0-7 north, 8-15 south; clk chain c runs through tiles 2c and 2c+1
  logic [3:0] tile_scan_in [16];
  logic [3:0] tile_scan_out [16];

  for (genvar i = 0; i < 16; i++) begin : g_tile
    bic_tile u_tile (
      .clk           (clk),
      .rst_n         (tile_rst_n[i]),
      .scan_en       (scan_en),
      .scan_in       (tile_scan_in[i]),
      .scan_out      (tile_scan_out[i]),
      .cfg_lane      (4'(i)),
      .cfg_leak      (tile_leak),
      .cfg_shift     (tile_shift),
      .seq_inv_valid (seq_inv_valid),
      .seq_inv_first (seq_inv_first),
      .seq_init_valid(seq_init_valid),
      .rb_dec_l      (rb_dec[4*i +: 4]),
      .rb_dec_r      (rb_dec[64+4*i +: 4]),
      .rb_tap_l      (rb_tap[24*i +: 24]),
      .rb_tap_r      (rb_tap[384+24*i +: 24]),
      .xi_out_l      (xi_out[0][24*i +: 24]),
      .xi_out_r      (xi_out[1][24*i +: 24]),
      .xi_in_l       (xi_in[0][24*i +: 24]),
      .xi_in_r       (xi_in[1][24*i +: 24]),
      .xf_out_l      (xf_out[0][12*i +: 12]),
      .xf_out_r      (xf_out[1][12*i +: 12]),
      .xf_in_l       (xf_in[0][24*i +: 24]),
      .xf_in_r       (xf_in[1][24*i +: 24]),
      .eq_rx_l       (eq_rx[24*i +: 24]),
      .eq_rx_r       (eq_rx[384+24*i +: 24]),
      .eq_tap_l      (eq_tap[24*i +: 24]),
      .eq_tap_r      (eq_tap[384+24*i +: 24]),
      .res_dec_l     (res_dec[4*i +: 4]),
      .res_dec_r     (res_dec[64+4*i +: 4]),
      .res_z_l       (res_z[24*i +: 24]),
      .res_z_r       (res_z[384+24*i +: 24])
    );

    if (i % 2 == 0) begin : g_chain_head
      assign tile_scan_in[i] = {tile_scan_out[i][2:0], scan_in[i/2]};
    end else begin : g_chain_tail
      assign tile_scan_in[i] = {tile_scan_out[i][2:0], tile_scan_out[i-1][3]};
      assign scan_out[i/2] = tile_scan_out[i][3];
    end
  end

  // the pclk chain holds only strip flops, which the flow stitches in
  assign scan_out[8] = 1'b0;

endmodule
