// One lane of the canceller: rebuild, serial transform half, lane twiddles, mixer and squarer,
// reorder and equalizer for both sidebands in lock step. The tile is a fixed-latency pipeline
// timed from the inverse-frame broadcast; its latencies are the package's TILE_ constants.
// Every stage sits behind its own clock gate, which the local reset forces open.
module bic_tile
  import bic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [3:0]  cfg_lane,
  input  logic [11:0] cfg_leak,
  input  logic [3:0]  cfg_shift,
  input  logic        seq_inv_valid,
  input  logic        seq_inv_first,
  input  logic        seq_init_valid,
  input  logic [3:0]  rb_dec_l,
  input  logic [3:0]  rb_dec_r,
  input  logic [23:0] rb_tap_l,
  input  logic [23:0] rb_tap_r,
  output logic [23:0] xi_out_l,
  output logic [23:0] xi_out_r,
  input  logic [23:0] xi_in_l,
  input  logic [23:0] xi_in_r,
  output logic [11:0] xf_out_l,
  output logic [11:0] xf_out_r,
  input  logic [23:0] xf_in_l,
  input  logic [23:0] xf_in_r,
  input  logic [23:0] eq_rx_l,
  input  logic [23:0] eq_rx_r,
  input  logic [23:0] eq_tap_l,
  input  logic [23:0] eq_tap_r,
  output logic [3:0]  res_dec_l,
  output logic [3:0]  res_dec_r,
  output logic [23:0] res_z_l,
  output logic [23:0] res_z_r
);

  // squarer output to reorder input, the slack that makes the frame distance exact
  localparam int PADDING = (TILE_XF_LAT - 10) - (TILE_XI_LAT + NET_LAT + 7);

  logic        reset_first;
  logic        reset;
  logic [3:0]  lane;
  logic        rebuild_enable;
  logic [3:0]  stage_enable;
  logic        twiddle16_enable;
  logic        inverse_twiddle_enable;
  logic        xi_in_enable;
  logic        config_enable;
  logic        mixer_enable;
  logic        round_enable;
  logic        limit_enable;
  logic        squarer_enable;
  logic        padding_enable;
  logic        xf_out_enable;
  logic        xf_in_enable;
  logic        forward_twiddle_enable;
  logic        eq_pin_enable;
  logic        equalize_enable;
  logic        take_forward;
  logic [3:0]  take_sum;
  logic        rotate_first;
  logic        rotate_third;
  logic        inverse_first;
  logic        inverse_third;
  logic [23:0] twiddle16;
  logic [3:0]  inverse_column;
  logic [3:0]  forward_column;
  logic        write_valid_next;
  logic [3:0]  write_column_next;
  logic        write_parity_next;
  logic [3:0]  read_position_next;
  logic        read_parity_next;
  logic        hold_zero;

  logic        clk_rb;
  logic        clk_rebuild;
  logic [3:0]  clk_stage;
  logic        clk_twiddle16;
  logic        clk_inverse_twiddle;
  logic        clk_xi_in;
  logic        clk_config;
  logic        clk_mixer;
  logic        clk_round;
  logic        clk_limit;
  logic        clk_squarer;
  logic        clk_padding;
  logic        clk_xf_out;
  logic        clk_xf_in;
  logic        clk_forward_twiddle;
  logic        clk_eq_pins;
  logic        clk_equalize;

  logic [23:0] tap_l;
  logic [23:0] tap_r;
  logic [3:0]  decision_l;
  logic [3:0]  decision_r;
  logic [23:0] rebuilt_l;
  logic [23:0] rebuilt_r;
  logic [23:0] forward_l;
  logic [23:0] forward_r;
  logic [23:0] serial_l;
  logic [23:0] serial_r;
  logic [23:0] inverse_twiddle;
  logic [23:0] forward_twiddle;
  logic [23:0] sample_l;
  logic [23:0] sample_r;
  logic [23:0] mixed_l;
  logic [23:0] mixed_r;
  logic [10:0] square_l;
  logic [10:0] square_r;
  logic [21:0] padded;
  logic [21:0] reordered;
  logic [23:0] spectrum_l;
  logic [23:0] spectrum_r;
  logic [23:0] received_l;
  logic [23:0] received_r;
  logic [23:0] equalizer_l;
  logic [23:0] equalizer_r;

  // The flow stitches the scan chains into the netlist.
  assign scan_out = 4'd0;

  // local reset pipeline
  always_ff @(posedge clk) begin
    reset_first <= !rst_n;
    reset <= reset_first;
  end

  bic_tile_control u_control (
    .clk                   (clk),
    .clk_twiddle16         (clk_twiddle16),
    .reset                 (reset),
    .seq_inv_valid         (seq_inv_valid),
    .seq_inv_first         (seq_inv_first),
    .seq_init_valid        (seq_init_valid),
    .cfg_lane              (cfg_lane),
    .lane                  (lane),
    .rebuild_enable        (rebuild_enable),
    .stage_enable          (stage_enable),
    .twiddle16_enable      (twiddle16_enable),
    .inverse_twiddle_enable(inverse_twiddle_enable),
    .xi_in_enable          (xi_in_enable),
    .config_enable         (config_enable),
    .mixer_enable          (mixer_enable),
    .round_enable          (round_enable),
    .limit_enable          (limit_enable),
    .squarer_enable        (squarer_enable),
    .padding_enable        (padding_enable),
    .xf_out_enable         (xf_out_enable),
    .xf_in_enable          (xf_in_enable),
    .forward_twiddle_enable(forward_twiddle_enable),
    .eq_pin_enable         (eq_pin_enable),
    .equalize_enable       (equalize_enable),
    .take_forward          (take_forward),
    .take_sum              (take_sum),
    .rotate_first          (rotate_first),
    .rotate_third          (rotate_third),
    .inverse_first         (inverse_first),
    .inverse_third         (inverse_third),
    .twiddle16             (twiddle16),
    .inverse_column        (inverse_column),
    .forward_column        (forward_column),
    .write_valid_next      (write_valid_next),
    .write_column_next     (write_column_next),
    .write_parity_next     (write_parity_next),
    .read_position_next    (read_position_next),
    .read_parity_next      (read_parity_next),
    .hold_zero             (hold_zero)
  );

  // stage clock gates
  bic_clock_gate u_gate_rb (
    .clk        (clk),
    .enable     (seq_inv_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_rb)
  );

  bic_clock_gate u_gate_rebuild (
    .clk        (clk),
    .enable     (rebuild_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_rebuild)
  );

  for (genvar i = 0; i < 4; i++) begin : g_stage
    bic_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[i] | reset),
      .test_enable(scan_en),
      .gated_clk  (clk_stage[i])
    );
  end

  bic_clock_gate u_gate_twiddle16 (
    .clk        (clk),
    .enable     (twiddle16_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_twiddle16)
  );

  bic_clock_gate u_gate_inverse_twiddle (
    .clk        (clk),
    .enable     (inverse_twiddle_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_inverse_twiddle)
  );

  bic_clock_gate u_gate_xi_in (
    .clk        (clk),
    .enable     (xi_in_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_xi_in)
  );

  bic_clock_gate u_gate_config (
    .clk        (clk),
    .enable     (config_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_config)
  );

  bic_clock_gate u_gate_mixer (
    .clk        (clk),
    .enable     (mixer_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_mixer)
  );

  bic_clock_gate u_gate_round (
    .clk        (clk),
    .enable     (round_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_round)
  );

  bic_clock_gate u_gate_limit (
    .clk        (clk),
    .enable     (limit_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_limit)
  );

  bic_clock_gate u_gate_squarer (
    .clk        (clk),
    .enable     (squarer_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_squarer)
  );

  bic_clock_gate u_gate_padding (
    .clk        (clk),
    .enable     (padding_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_padding)
  );

  bic_clock_gate u_gate_xf_out (
    .clk        (clk),
    .enable     (xf_out_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_xf_out)
  );

  bic_clock_gate u_gate_xf_in (
    .clk        (clk),
    .enable     (xf_in_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_xf_in)
  );

  bic_clock_gate u_gate_forward_twiddle (
    .clk        (clk),
    .enable     (forward_twiddle_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_forward_twiddle)
  );

  bic_clock_gate u_gate_eq_pins (
    .clk        (clk),
    .enable     (eq_pin_enable | seq_init_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_eq_pins)
  );

  bic_clock_gate u_gate_equalize (
    .clk        (clk),
    .enable     (equalize_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (clk_equalize)
  );

  // rebuild
  always_ff @(posedge clk_rb) begin
    tap_l <= rb_tap_l;
    tap_r <= rb_tap_r;
    decision_l <= rb_dec_l;
    decision_r <= rb_dec_r;
  end

  bic_rebuild u_rebuild_l (
    .clk     (clk_rebuild),
    .tap     (tap_l),
    .decision(decision_l),
    .rebuilt (rebuilt_l)
  );

  bic_rebuild u_rebuild_r (
    .clk     (clk_rebuild),
    .tap     (tap_r),
    .decision(decision_r),
    .rebuilt (rebuilt_r)
  );

  // serial transform halves
  bic_serial_fft u_serial_l (
    .clk_stage1   (clk_stage[0]),
    .clk_stage2   (clk_stage[1]),
    .clk_twiddle  (clk_twiddle16),
    .clk_stage3   (clk_stage[2]),
    .clk_stage4   (clk_stage[3]),
    .rebuilt      (rebuilt_l),
    .forward      (forward_l),
    .take_forward (take_forward),
    .take_sum     (take_sum),
    .rotate_first (rotate_first),
    .rotate_third (rotate_third),
    .inverse_first(inverse_first),
    .inverse_third(inverse_third),
    .twiddle      (twiddle16),
    .result       (serial_l)
  );

  bic_serial_fft u_serial_r (
    .clk_stage1   (clk_stage[0]),
    .clk_stage2   (clk_stage[1]),
    .clk_twiddle  (clk_twiddle16),
    .clk_stage3   (clk_stage[2]),
    .clk_stage4   (clk_stage[3]),
    .rebuilt      (rebuilt_r),
    .forward      (forward_r),
    .take_forward (take_forward),
    .take_sum     (take_sum),
    .rotate_first (rotate_first),
    .rotate_third (rotate_third),
    .inverse_first(inverse_first),
    .inverse_third(inverse_third),
    .twiddle      (twiddle16),
    .result       (serial_r)
  );

  // inverse twiddle, straight into the xi_out registers
  bic_lane_twiddle #(.CONJUGATE(1'b1)) u_inverse_twiddle (
    .clk    (clk_inverse_twiddle),
    .lane   (lane),
    .column (inverse_column),
    .twiddle(inverse_twiddle)
  );

  bic_complex_multiply u_inverse_multiply_l (
    .clk    (clk_inverse_twiddle),
    .sample (serial_l),
    .twiddle(inverse_twiddle),
    .product(xi_out_l)
  );

  bic_complex_multiply u_inverse_multiply_r (
    .clk    (clk_inverse_twiddle),
    .sample (serial_r),
    .twiddle(inverse_twiddle),
    .product(xi_out_r)
  );

  // mixer, squarer and reorder
  always_ff @(posedge clk_xi_in) begin
    sample_l <= xi_in_l;
    sample_r <= xi_in_r;
  end

  bic_mixer u_mixer (
    .clk       (clk_mixer),
    .clk_config(clk_config),
    .cfg_leak  (cfg_leak),
    .sample_l  (sample_l),
    .sample_r  (sample_r),
    .mixed_l   (mixed_l),
    .mixed_r   (mixed_r)
  );

  bic_squarer u_squarer (
    .clk       (clk_squarer),
    .clk_config(clk_config),
    .clk_round (clk_round),
    .clk_limit (clk_limit),
    .cfg_shift (cfg_shift),
    .mixed_l   (mixed_l),
    .mixed_r   (mixed_r),
    .square_l  (square_l),
    .square_r  (square_r)
  );

  bic_delay_line #(.WIDTH(22), .DEPTH(PADDING)) u_padding (
    .clk     (clk_padding),
    .data_in ({square_r, square_l}),
    .data_out(padded)
  );

  bic_reorder u_reorder (
    .clk               (clk),
    .clk_output        (clk_xf_out),
    .reset             (reset),
    .scan_en           (scan_en),
    .write_valid_next  (write_valid_next),
    .write_column_next (write_column_next),
    .write_parity_next (write_parity_next),
    .read_position_next(read_position_next),
    .read_parity_next  (read_parity_next),
    .sample_in         (padded),
    .sample_out        (reordered)
  );

  // q is never negative, so the top bit of xf_out is zero
  assign xf_out_l = {1'b0, reordered[10:0]};
  assign xf_out_r = {1'b0, reordered[21:11]};

  // forward twiddle
  always_ff @(posedge clk_xf_in) begin
    spectrum_l <= xf_in_l;
    spectrum_r <= xf_in_r;
  end

  bic_lane_twiddle #(.CONJUGATE(1'b0)) u_forward_twiddle (
    .clk    (clk_forward_twiddle),
    .lane   (lane),
    .column (forward_column),
    .twiddle(forward_twiddle)
  );

  bic_complex_multiply u_forward_multiply_l (
    .clk    (clk_forward_twiddle),
    .sample (spectrum_l),
    .twiddle(forward_twiddle),
    .product(forward_l)
  );

  bic_complex_multiply u_forward_multiply_r (
    .clk    (clk_forward_twiddle),
    .sample (spectrum_r),
    .twiddle(forward_twiddle),
    .product(forward_r)
  );

  // equalize, subtract and slice
  always_ff @(posedge clk_eq_pins) begin
    received_l <= eq_rx_l;
    received_r <= eq_rx_r;
    equalizer_l <= eq_tap_l;
    equalizer_r <= eq_tap_r;
  end

  bic_equalize u_equalize_l (
    .clk      (clk_equalize),
    .beat     (serial_l),
    .hold_zero(hold_zero),
    .tap      (equalizer_l),
    .received (received_l),
    .decision (res_dec_l),
    .cleaned  (res_z_l)
  );

  bic_equalize u_equalize_r (
    .clk      (clk_equalize),
    .beat     (serial_r),
    .hold_zero(hold_zero),
    .tap      (equalizer_r),
    .received (received_r),
    .decision (res_dec_r),
    .cleaned  (res_z_r)
  );

endmodule
