// Pass sequencer of the strip. A free-running phase counter walks the
// 128-cycle schedule of four positions, and every macro command, tile
// broadcast and network enable is a fixed decode of the phase, qualified by
// the position it belongs to. Each position takes the oldest waiting pair
// 16 cycles before its inverse slot once its third pass is done. Commands
// are decoded one cycle ahead and registered, so the macros and tile pins
// see them from flops.
module bic_sequencer
  import bic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration, clk-domain copies
  input  logic [11:0] cfg_leak,
  input  logic [3:0]  cfg_shift,
  input  logic        cfg_bank,

  // pair ring: pairs up to complete_pointer are waiting for a position
  input  logic [3:0]  complete_pointer,
  output logic        pair_done,

  // inverse frame reads, macro pins
  output logic        inverse_read,
  output logic        inverse_staged,
  output logic [1:0]  inverse_entry,
  output logic [5:0]  decision_read_address,
  output logic [5:0]  channel_read_address,
  output logic        ahead_read,
  output logic [1:0]  ahead_entry,
  output logic [5:0]  ahead_address,

  // forward frame reads, macro pins
  output logic        forward_read,
  output logic [5:0]  received_read_address,
  output logic [5:0]  equalizer_read_address,

  // result row: capture from the res_ pins now, write in the next cycle
  output logic        result_capture,
  output logic        result_write,
  output logic        cleaned_write,
  output logic [5:0]  result_address,

  // rb_tap register loads in this cycle (zero outside the data rows)
  output logic        channel_load,

  // free cycles for the traffic outside the passes
  output logic        input_slot_ahead,
  output logic        output_slot_next,
  output logic        tap_slot_next,

  // tile broadcast
  output logic        seq_inv_valid,
  output logic        seq_inv_first,
  output logic [11:0] tile_leak,
  output logic [3:0]  tile_shift,
  output logic        inverse_active,
  output logic        forward_active,

  // status
  output logic [1:0]  bank_busy,
  output logic [7:0]  pass_latency
);

  localparam int READ_LATENCY = 2;
  localparam int READ_AHEAD = 7;
  localparam int TAKE_LEAD = 16;
  localparam logic [6:0] FORWARD_READ_PHASE = 7'(TILE_EQ_LAT - READ_LATENCY + 1);
  localparam logic [6:0] RESULT_PHASE = 7'(TILE_EQ_LAT + TILE_RES_LAT + 2);
  localparam logic [6:0] EQUALIZER_PHASE = 7'(TILE_EQ_LAT + 1);
  localparam logic [6:0] CONFIG_PHASE = 7'(TILE_CFG_LAT - 1);
  localparam logic [6:0] INVERSE_NETWORK_START = 7'(TILE_XI_LAT);
  localparam logic [6:0] FORWARD_NETWORK_START = 7'(TILE_XF_LAT);
  localparam logic [6:0] NETWORK_WINDOW = 7'(15 + NET_LAT);

  typedef struct packed {
    logic       hit;
    logic [1:0] position;
    logic [2:0] row;
  } slot_t;

  logic [6:0]  phase;
  logic [3:0]  take_q;
  logic [3:0]  active;
  logic [3:0][1:0] passes;
  logic [3:0][2:0] buffer;
  logic [3:0][11:0] leak;
  logic [3:0][3:0] shift;
  logic [3:0]  bank;
  logic [3:0]  holds_bank;

  // schedule decode

  function automatic logic [2:0] bit_reverse_row(input logic [3:0] row_position);
    logic [3:0] reversed;
    reversed = {row_position[0], row_position[1], row_position[2], row_position[3]};
    return reversed[2:0];
  endfunction

  // decision and channel reads at the even cycles 0 to 12 of slots 0 to 3
  function automatic slot_t inverse_at(input logic [6:0] x);
    slot_t slot;
    slot.hit = !x[6] && !x[0] && (x[3:0] <= 4'd12);
    slot.position = x[5:4];
    slot.row = bit_reverse_row(x[3:0] + 4'd2);
    return slot;
  endfunction

  // a run of seven rows per position, 16 cycles apart, from a base phase
  function automatic slot_t run_at(input logic [6:0] x, input logic [6:0] first);
    logic [6:0] offset;
    slot_t slot;
    offset = x - first;
    slot.hit = !offset[6] && (offset[3:0] < 4'd7);
    slot.position = offset[5:4];
    slot.row = offset[2:0] + 3'd1;
    return slot;
  endfunction

  function automatic logic staged_at(input logic [6:0] x);
    return inverse_at(x).hit && run_at(x, FORWARD_READ_PHASE).hit;
  endfunction

  function automatic logic rx_reserved(input logic [6:0] x);
    return run_at(x, FORWARD_READ_PHASE).hit || run_at(x, RESULT_PHASE).hit;
  endfunction

  function automatic logic tap_reserved(input logic [6:0] x);
    return (inverse_at(x).hit && !staged_at(x)) || run_at(x, FORWARD_READ_PHASE).hit
           || staged_at(x + 7'(READ_AHEAD));
  endfunction

  // one-hot position of a frame phase, and of the network windows
  function automatic logic [3:0] frame_select(input logic [6:0] x);
    return x[6] ? 4'd0 : 4'd1 << x[5:4];
  endfunction

  function automatic logic [3:0] window_select(input logic [6:0] x, input logic [6:0] start);
    logic [3:0] select;
    for (int p = 0; p < 4; p++) begin
      select[p] = (x - 7'(16 * p) - start) < NETWORK_WINDOW;
    end
    return select;
  endfunction

  // phase counter

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 7'd1;
    end
  end

  // positions take pairs and count passes

  logic [6:0] take_offset;
  logic [3:0] take_here;
  logic [3:0] renew_select;
  logic [3:0] fresh_select;
  logic       waiting;
  logic       take_fresh;

  // The take cycle is decoded one cycle ahead for each position, split by
  // whether the position goes on to its next pass or wants a fresh pair.
  // Its state only changes in take cycles, which are 16 apart, so the early
  // read sees the same values.
  assign take_offset = phase + 7'(TAKE_LEAD + 1);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take_here[p] = (take_offset[3:0] == 4'd0) && !take_offset[6] && (take_offset[5:4] == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      renew_select <= '0;
      fresh_select <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        renew_select[p] <= take_here[p] && active[p] && (passes[p] != 2'd3);
        fresh_select[p] <= take_here[p] && !(active[p] && (passes[p] != 2'd3));
      end
    end
  end

  assign waiting = complete_pointer != take_q;
  assign take_fresh = (fresh_select != 4'd0) && waiting;

  logic       last_result;
  logic [1:0] capture_position_q;
  logic [2:0] capture_row_q;
  logic [1:0] result_position_q;
  logic [2:0] result_row_q;

  assign last_result = result_write && (result_row_q == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= '0;
      active <= '0;
      holds_bank <= '0;
      for (int p = 0; p < 4; p++) begin
        passes[p] <= '0;
      end
    end else begin
      if (take_fresh) begin
        take_q <= take_q + 4'd1;
      end
      for (int p = 0; p < 4; p++) begin
        if (renew_select[p]) begin
          passes[p] <= passes[p] + 2'd1;
        end else if (fresh_select[p] && waiting) begin
          active[p] <= 1'b1;
          holds_bank[p] <= 1'b1;
          passes[p] <= 2'd1;
        end else if (fresh_select[p]) begin
          active[p] <= 1'b0;
        end
      end
      if (last_result && (passes[result_position_q] == 2'd3)) begin
        holds_bank[result_position_q] <= 1'b0;
      end
    end
  end

  // the pair's configuration, latched once for its three passes
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (fresh_select[p] && waiting) begin
        buffer[p] <= take_q[2:0];
        leak[p] <= cfg_leak;
        shift[p] <= cfg_shift;
        bank[p] <= cfg_bank;
      end
    end
  end

  // macro commands: the slots of the cycle after next are decoded into
  // registers, and the commands are built from those in the next cycle

  logic [6:0] slot_phase;
  logic [6:0] ahead_phase;
  slot_t      inverse_slot;
  slot_t      forward_slot;
  slot_t      capture_slot;
  slot_t      ahead_slot;
  logic       inverse_slot_staged;
  logic       ahead_slot_staged;
  logic [1:0] inverse_slot_entry;
  logic [1:0] ahead_slot_entry;

  assign slot_phase = phase + 7'd2;
  assign ahead_phase = slot_phase + 7'(READ_AHEAD);

  always_ff @(posedge clk) begin
    inverse_slot <= inverse_at(slot_phase);
    inverse_slot_staged <= staged_at(slot_phase);
    inverse_slot_entry <= slot_phase[2:1];
    ahead_slot <= inverse_at(ahead_phase);
    ahead_slot_staged <= staged_at(ahead_phase);
    ahead_slot_entry <= ahead_phase[2:1];
    forward_slot <= run_at(slot_phase, FORWARD_READ_PHASE);
    capture_slot <= run_at(slot_phase + 7'd1, RESULT_PHASE);
  end

  function automatic logic [5:0] tap_row(input logic tap_bank, input logic kind, input logic [2:0] row);
    return {1'b0, tap_bank, kind, row - 3'd1};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_read <= 1'b0;
      ahead_read <= 1'b0;
      forward_read <= 1'b0;
      result_capture <= 1'b0;
      result_write <= 1'b0;
      cleaned_write <= 1'b0;
    end else begin
      inverse_read <= inverse_slot.hit && active[inverse_slot.position];
      ahead_read <= ahead_slot_staged && active[ahead_slot.position];
      forward_read <= forward_slot.hit && active[forward_slot.position];
      result_capture <= capture_slot.hit && active[capture_slot.position];
      result_write <= result_capture;
      cleaned_write <= result_capture && (passes[capture_position_q] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    inverse_staged <= inverse_slot_staged;
    inverse_entry <= inverse_slot_entry;
    decision_read_address <= {buffer[inverse_slot.position], inverse_slot.row - 3'd1};
    channel_read_address <= tap_row(bank[inverse_slot.position], 1'b0, inverse_slot.row);
    ahead_entry <= ahead_slot_entry;
    ahead_address <= tap_row(bank[ahead_slot.position], 1'b0, ahead_slot.row);
    received_read_address <= {buffer[forward_slot.position], forward_slot.row - 3'd1};
    equalizer_read_address <= tap_row(bank[forward_slot.position], 1'b1, forward_slot.row);
    capture_position_q <= capture_slot.position;
    capture_row_q <= capture_slot.row;
    result_position_q <= capture_position_q;
    result_row_q <= capture_row_q;
    result_address <= {buffer[capture_position_q], capture_row_q - 3'd1};
  end

  // the pass of a position ends with its row 7 decision write
  assign pair_done = last_result && (passes[result_position_q] == 2'd3);

  // free cycles: rx for input (even, with the equalizer free one cycle
  // later) three cycles ahead, as a second beat accepted next cycle is
  // written two cycles after it; rx and dec for output (odd) and tap for
  // APB one cycle ahead
  logic [6:0] input_phase;

  assign input_phase = phase + 7'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_slot_ahead <= 1'b0;
      output_slot_next <= 1'b0;
      tap_slot_next <= 1'b0;
    end else begin
      input_slot_ahead <= !input_phase[0] && !rx_reserved(input_phase)
                          && !run_at(input_phase + 7'd1, EQUALIZER_PHASE).hit;
      output_slot_next <= slot_phase[0] && !rx_reserved(slot_phase) && !inverse_at(slot_phase).hit;
      tap_slot_next <= !tap_reserved(slot_phase);
    end
  end

  // Broadcasts and network enables take the phase decode of the cycle
  // after next from registers, so only the position's active bit is read
  // late. A copy of the phase counter two cycles ahead feeds the decode, to
  // keep these loads off phase. The decode needs no reset, because active is
  // low in the first cycle after reset.
  logic [6:0] decode_phase;
  logic [6:0] config_offset;
  logic [3:0] channel_select;
  logic [3:0] valid_select;
  logic [3:0] first_select;
  logic [3:0] config_select;
  logic [3:0] inverse_select;
  logic [3:0] forward_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_phase <= 7'd2;
    end else begin
      decode_phase <= decode_phase + 7'd1;
    end
  end

  assign config_offset = decode_phase - 7'd1 - CONFIG_PHASE;

  always_ff @(posedge clk) begin
    channel_select <= frame_select(decode_phase + 7'd1);
    valid_select <= frame_select(decode_phase);
    first_select <= (decode_phase[3:0] == 4'd0) ? frame_select(decode_phase) : 4'd0;
    config_select <= (config_offset[3:0] == 4'd0) ? frame_select(config_offset) : 4'd0;
    inverse_select <= window_select(decode_phase, INVERSE_NETWORK_START);
    forward_select <= window_select(decode_phase, FORWARD_NETWORK_START);
  end

  // rb_tap loads in every cycle before a row of an active inverse frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_load <= 1'b0;
      seq_inv_valid <= 1'b0;
      seq_inv_first <= 1'b0;
    end else begin
      channel_load <= |(channel_select & active);
      seq_inv_valid <= |(valid_select & active);
      seq_inv_first <= |(first_select & active);
    end
  end

  // leakage and beat shift of the position whose mixer runs next
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (config_select[p] && active[p]) begin
        tile_leak <= leak[p];
        tile_shift <= shift[p];
      end
    end
  end

  // network clock enables over each active position's frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_active <= 1'b0;
      forward_active <= 1'b0;
    end else begin
      inverse_active <= |(inverse_select & active);
      forward_active <= |(forward_select & active);
    end
  end

  // a bank is busy while selected or held by a pair before its last decision write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_busy[b] <= (cfg_bank == 1'(b))
                        || (holds_bank[0] && (bank[0] == 1'(b)))
                        || (holds_bank[1] && (bank[1] == 1'(b)))
                        || (holds_bank[2] && (bank[2] == 1'(b)))
                        || (holds_bank[3] && (bank[3] == 1'(b)));
      end
    end
  end

  // pass latency: from a row 4 decision read to the same position's row 7 decision write
  logic       measuring;
  logic [1:0] measured_position;
  logic [7:0] latency_count;
  logic [1:0] read_position_q;
  logic [2:0] read_row_q;

  always_ff @(posedge clk) begin
    read_position_q <= inverse_slot.position;
    read_row_q <= inverse_slot.row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      pass_latency <= '0;
    end else if (!measuring) begin
      if (inverse_read && (read_row_q == 3'd4)) begin
        measuring <= 1'b1;
      end
    end else if (last_result && (result_position_q == measured_position)) begin
      measuring <= 1'b0;
      pass_latency <= latency_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!measuring) begin
      measured_position <= read_position_q;
      latency_count <= 8'd1;
    end else begin
      latency_count <= latency_count + 8'd1;
    end
  end

endmodule
