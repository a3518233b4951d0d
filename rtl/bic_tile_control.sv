// Lane control: stage clock enables and steering, all derived from the inverse-frame broadcast.
// A free-running column phase is aligned by seq_inv_first, and one flag per 16-cycle slot
// records whether an inverse frame started in it. Each stage's enable and steering follow
// from its fixed latency, for the inverse frames and for the forward frames that trail them
// by the frame distance. Every output is registered, so it refers to the next cycle.
module bic_tile_control
  import bic_pkg::*;
(
  input  logic        clk,
  input  logic        clk_twiddle16,
  input  logic        reset,
  input  logic        seq_inv_valid,
  input  logic        seq_inv_first,
  input  logic        seq_init_valid,
  input  logic [3:0]  cfg_lane,
  output logic [3:0]  lane,
  output logic        rebuild_enable,
  output logic [3:0]  stage_enable,
  output logic        twiddle16_enable,
  output logic        inverse_twiddle_enable,
  output logic        xi_in_enable,
  output logic        config_enable,
  output logic        mixer_enable,
  output logic        round_enable,
  output logic        limit_enable,
  output logic        squarer_enable,
  output logic        padding_enable,
  output logic        xf_out_enable,
  output logic        xf_in_enable,
  output logic        forward_twiddle_enable,
  output logic        eq_pin_enable,
  output logic        equalize_enable,
  output logic        take_forward,
  output logic [3:0]  take_sum,
  output logic        rotate_first,
  output logic        rotate_third,
  output logic        inverse_first,
  output logic        inverse_third,
  output logic [23:0] twiddle16,
  output logic [3:0]  inverse_column,
  output logic [3:0]  forward_column,
  output logic        write_valid_next,
  output logic [3:0]  write_column_next,
  output logic        write_parity_next,
  output logic [3:0]  read_position_next,
  output logic        read_parity_next,
  output logic        hold_zero
);

  // Q latencies from t = 0 (row position 0 of an inverse frame on the rb_ pins)
  localparam int INVERSE_ENTRY = 3;
  localparam int FORWARD_ENTRY = INVERSE_ENTRY + FRAME_DISTANCE;
  localparam int STAGE1_OUT = 2;
  localparam int STAGE2_OUT = 5;
  localparam int TWIDDLE16_OUT = 7;
  localparam int STAGE3_OUT = 12;
  localparam int STAGE4_OUT = 21;
  localparam int SERIAL_OUT = INVERSE_ENTRY + STAGE4_OUT;
  localparam int XI_IN = TILE_XI_LAT + NET_LAT + 1;
  localparam int MIXER_OUT = XI_IN + 3;
  localparam int SQUARER_OUT = MIXER_OUT + 3;
  localparam int REORDER_IN = TILE_XF_LAT - 10;
  localparam int XF_IN = TILE_XF_LAT + NET_LAT + 1;
  localparam int LAGS = 8;

  logic [3:0]      phase;
  logic            parity;
  logic            first_seen;
  logic            valid_seen;
  logic            valid_delayed;
  logic            init_seen;
  logic            data_rows;
  logic            equalize_second;
  logic            equalize_third;
  logic [LAGS-1:0] history;
  logic [LAGS:0]   slot_flags;
  logic [3:0]      first_next;
  logic [3:0]      second_next;
  logic [3:0]      third_next;
  logic [3:0]      fourth_next;
  logic            inverse_entering;

  // frame phase and slot history
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 4'd0;
      parity <= 1'b0;
      first_seen <= 1'b0;
      valid_seen <= 1'b0;
      valid_delayed <= 1'b0;
      init_seen <= 1'b0;
      history <= '0;
    end else begin
      phase <= seq_inv_first ? 4'd0 : phase + 4'd1;
      parity <= parity ^ (seq_inv_first || phase == 4'd15);
      first_seen <= seq_inv_first;
      valid_seen <= seq_inv_valid;
      valid_delayed <= valid_seen;
      init_seen <= seq_init_valid;
      if (phase == 4'd0) begin
        history <= {history[LAGS-2:0], first_seen};
      end
    end
  end

  // flag k is the slot k slots before the current one
  assign slot_flags = (phase == 4'd0) ? {history, first_seen} : {1'b0, history};

  always_ff @(posedge clk) begin
    lane <= cfg_lane;
  end

  // stage clock enables
  always_ff @(posedge clk) begin
    stage_enable[0] <= serial_window(phase, slot_flags, 1, STAGE1_OUT);
    stage_enable[1] <= serial_window(phase, slot_flags, STAGE1_OUT + 1, STAGE2_OUT);
    stage_enable[2] <= serial_window(phase, slot_flags, TWIDDLE16_OUT + 1, STAGE3_OUT);
    stage_enable[3] <= serial_window(phase, slot_flags, STAGE3_OUT + 1, STAGE4_OUT);
    twiddle16_enable <= serial_window(phase, slot_flags, STAGE2_OUT, TWIDDLE16_OUT);
    inverse_twiddle_enable <= window(phase, slot_flags, SERIAL_OUT - 2, TILE_XI_LAT);
    xi_in_enable <= window(phase, slot_flags, XI_IN, XI_IN);
    config_enable <= first_column(phase, slot_flags, TILE_CFG_LAT);
    mixer_enable <= window(phase, slot_flags, XI_IN + 1, MIXER_OUT);
    round_enable <= first_column(phase, slot_flags, MIXER_OUT);
    limit_enable <= first_column(phase, slot_flags, MIXER_OUT + 1);
    squarer_enable <= window(phase, slot_flags, MIXER_OUT + 1, SQUARER_OUT);
    padding_enable <= window(phase, slot_flags, SQUARER_OUT + 1, REORDER_IN);
    xf_out_enable <= window(phase, slot_flags, TILE_XF_LAT, TILE_XF_LAT);
    xf_in_enable <= window(phase, slot_flags, XF_IN, XF_IN);
    forward_twiddle_enable <= window(phase, slot_flags, XF_IN - 2, FORWARD_ENTRY);
    eq_pin_enable <= data_row(phase, slot_flags, TILE_EQ_LAT);
    data_rows <= data_row(phase, slot_flags, TILE_EQ_LAT + 1);
  end

  assign rebuild_enable = valid_seen | valid_delayed;

  // equalizer stages: forward data rows, or initial slicing with the beat estimate at zero
  assign hold_zero = init_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      equalize_second <= 1'b0;
      equalize_third <= 1'b0;
    end else begin
      equalize_second <= data_rows | init_seen;
      equalize_third <= equalize_second;
    end
  end

  assign equalize_enable = data_rows | init_seen | equalize_second | equalize_third;

  // serial pipeline steering for the sample each stage puts out next
  always_comb begin
    first_next = position(phase, INVERSE_ENTRY + STAGE1_OUT - 2);
    second_next = position(phase, INVERSE_ENTRY + STAGE2_OUT - 2);
    third_next = position(phase, INVERSE_ENTRY + STAGE3_OUT - 2);
    fourth_next = position(phase, INVERSE_ENTRY + STAGE4_OUT - 2);
  end

  always_ff @(posedge clk) begin
    take_forward <= occupied(phase, slot_flags, FORWARD_ENTRY - 1, FORWARD_ENTRY - 1);
    take_sum[0] <= !first_next[0];
    take_sum[1] <= !second_next[1];
    take_sum[2] <= !third_next[2];
    take_sum[3] <= !fourth_next[3];
    rotate_first <= first_next[1:0] == 2'b11;
    rotate_third <= third_next[3:2] == 2'b11;
    inverse_first <= occupied(phase, slot_flags, INVERSE_ENTRY + STAGE1_OUT - 2, INVERSE_ENTRY + STAGE1_OUT - 2);
    inverse_third <= occupied(phase, slot_flags, INVERSE_ENTRY + STAGE3_OUT - 2, INVERSE_ENTRY + STAGE3_OUT - 2);
  end

  // W16 rank, for the sample at the second stage's output
  always_ff @(posedge clk_twiddle16) begin
    twiddle16 <= rank_twiddle(position(phase, INVERSE_ENTRY + STAGE2_OUT - 1), occupied(phase, slot_flags, INVERSE_ENTRY + STAGE2_OUT - 1, INVERSE_ENTRY + STAGE2_OUT - 1));
  end

  // lane twiddle columns, four cycles ahead of the multiplier input
  always_ff @(posedge clk) begin
    inverse_column <= position(phase, SERIAL_OUT - 4);
    forward_column <= reversed(position(phase, XF_IN - 4));
  end

  // reorder addressing, registered in the buffer
  always_comb begin
    write_valid_next = occupied(phase, slot_flags, REORDER_IN - 1, REORDER_IN - 1);
    write_column_next = position(phase, REORDER_IN - 1);
    write_parity_next = frame_parity(phase, parity, REORDER_IN - 1);
    read_position_next = position(phase, REORDER_IN + 8);
    read_parity_next = frame_parity(phase, parity, REORDER_IN + 8);
  end

  // The strip's schedule must leave the serial pipeline and the equalizer free. A clock event at time zero
  // samples the power-up state, which the checks leave alone.
  assign inverse_entering = occupied(phase, slot_flags, INVERSE_ENTRY, INVERSE_ENTRY);

  a_serial_free: assert property (@(posedge clk) disable iff (reset !== 1'b0 || $time == 0) !(take_forward && inverse_entering))
    else $error("an inverse frame entered the serial pipeline together with a forward frame");

  a_equalizer_free: assert property (@(posedge clk) disable iff (reset !== 1'b0 || $time == 0) !(init_seen && data_rows))
    else $error("initial slicing met a forward data row at the equalizer");

  // Whether the register at a Q latency holds a sample of a valid frame in this cycle.
  // A frame that started lag slots ago covers latencies phase + 16 * lag - 14 to
  // phase + 16 * lag + 1.
  function automatic logic occupied(input logic [3:0] now, input logic [LAGS:0] flags, input int first_latency, input int last_latency);
    logic result;
    result = 1'b0;
    for (int ph = 0; ph < 16; ph++) begin
      for (int lag = 0; lag <= LAGS; lag++) begin
        if (now == 4'(ph) && ph + 16 * lag - 14 <= last_latency && ph + 16 * lag + 1 >= first_latency) begin
          result = result | flags[lag];
        end
      end
    end
    return result;
  endfunction

  // column or row position held at a Q latency in this cycle
  function automatic logic [3:0] position(input logic [3:0] now, input int latency);
    return now + 4'((1 - latency) & 15);
  endfunction

  // slot parity of the frame held at a Q latency in this cycle
  function automatic logic frame_parity(input logic [3:0] now, input logic slot_parity, input int latency);
    logic result;
    result = slot_parity;
    for (int ph = 0; ph < 16; ph++) begin
      if (now == 4'(ph)) begin
        result = slot_parity ^ 1'(((14 - ph + latency) / 16) % 2);
      end
    end
    return result;
  endfunction

  // gate enable for registers with Q latencies first to last, one cycle before they load
  function automatic logic window(input logic [3:0] now, input logic [LAGS:0] flags, input int first_latency, input int last_latency);
    return occupied(now, flags, first_latency - 2, last_latency - 2);
  endfunction

  function automatic logic serial_window(input logic [3:0] now, input logic [LAGS:0] flags, input int first_offset, input int last_offset);
    return window(now, flags, INVERSE_ENTRY + first_offset, INVERSE_ENTRY + last_offset) | window(now, flags, FORWARD_ENTRY + first_offset, FORWARD_ENTRY + last_offset);
  endfunction

  // gate enable for a register that loads once a frame, in the cycle of column 0 at that latency
  function automatic logic first_column(input logic [3:0] now, input logic [LAGS:0] flags, input int latency);
    return occupied(now, flags, latency - 1, latency - 1) && position(now, latency - 1) == 4'd0;
  endfunction

  // gate enable for a forward data row (1 to 7) at a pin latency
  function automatic logic data_row(input logic [3:0] now, input logic [LAGS:0] flags, input int latency);
    logic [3:0] row;
    row = position(now, latency - 1);
    return occupied(now, flags, latency - 1, latency - 1) && row >= 4'd1 && row <= 4'd7;
  endfunction
  function automatic logic [3:0] reversed(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // W16^(r*kb) for the second stage's output position, kb = position[1:0], r = {position[2], position[3]}
  function automatic logic [23:0] rank_twiddle(input logic [3:0] place, input logic inverse);
    logic [3:0]  power;
    logic [11:0] re;
    logic [11:0] im;
    power = 4'({place[2], place[3]}) * 4'(place[1:0]);
    unique case (power)
      4'd1: begin
        re = 12'sd946;
        im = -12'sd392;
      end
      4'd2: begin
        re = 12'sd724;
        im = -12'sd724;
      end
      4'd3: begin
        re = 12'sd392;
        im = -12'sd946;
      end
      4'd4: begin
        re = 12'sd0;
        im = -12'sd1024;
      end
      4'd6: begin
        re = -12'sd724;
        im = -12'sd724;
      end
      4'd9: begin
        re = -12'sd946;
        im = 12'sd392;
      end
      default: begin
        re = 12'sd1024;
        im = 12'sd0;
      end
    endcase
    return {inverse ? -im : im, re};
  endfunction

endmodule
