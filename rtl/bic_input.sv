// Input assembly. Each accepted beat is registered at the west pins and
// framed in the next cycle. Two beats make one row, which is written to the
// pair buffer at the fill pointer and sent to the tiles' slicer for the
// pair's initial decisions. An accepted in_first always starts a new pair in
// the current buffer; other beats are dropped until one arrives. in_ready is
// a register, low for a second beat whose write cycle the schedule has taken.
module bic_input
  import bic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_ready,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [383:0] in_data,
  output logic         in_ready,

  // from the sequencer: a row whose second beat is accepted next cycle may be written
  input  logic         slot_ahead,
  input  logic [3:0]   output_pointer,
  output logic [3:0]   complete_pointer,

  // row write into rx and the initial slicing
  output logic         row_write,
  output logic [5:0]   row_address,
  output logic [383:0] low_beat,
  output logic [383:0] high_beat,
  output logic         seq_init_valid,
  output logic         init_capture,
  output logic         init_write,
  output logic [5:0]   init_address
);

  localparam int INIT_CAPTURE = 1 + TILE_RES_LAT;

  // beat register at the pins
  logic         accept;
  logic         beat_valid;
  logic         beat_first;
  logic [383:0] beat_data;
  logic         beat_clk;

  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= in_first;
  end

  // The beat register loads on every in_valid, accepted or not, and reset
  // opens the gate through its test enable, so the late port drives the
  // gate's enable alone. beat_data is only read after an accepted beat.
  bic_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en || !rst_n),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
  end

  // framing of the registered beat
  logic       synced;
  logic [3:0] beat;
  logic       at_last;
  logic       odd_beat;
  logic       last_beat;
  logic       synced_next;
  logic [3:0] beat_next;

  assign at_last = synced && (beat == 4'd13);
  assign odd_beat = beat_valid && !beat_first && synced && beat[0];
  assign last_beat = beat_valid && !beat_first && at_last;

  always_comb begin
    synced_next = synced;
    beat_next = beat;
    if (beat_valid) begin
      if (beat_first) begin
        synced_next = 1'b1;
        beat_next = 4'd1;
      end else if (at_last) begin
        synced_next = 1'b0;
        beat_next = 4'd0;
      end else if (synced) begin
        beat_next = beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      beat <= '0;
    end else begin
      synced <= synced_next;
      beat <= beat_next;
    end
  end

  // the fill pointer moves on in the row write cycle after the last beat
  logic [3:0] fill_pointer;
  logic       row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= '0;
    end else if (row_last) begin
      fill_pointer <= fill_pointer + 4'd1;
    end
  end

  // in_ready of the next cycle, from the framing state after the registered
  // beat, worked out for each outcome of this cycle's handshake so that
  // in_valid and in_first only drive the final select
  logic [3:0] used_now;
  logic [3:0] used_after_pair;
  logic       ready_idle;
  logic       ready_first;
  logic       ready_beat;

  assign used_now = fill_pointer + 4'(row_last) + 4'(last_beat) - output_pointer;
  assign used_after_pair = used_now + 4'd1;

  always_comb begin
    ready_idle = cfg_ready && !used_now[3] && !(synced_next && beat_next[0] && !slot_ahead);
    ready_first = cfg_ready && !used_now[3] && slot_ahead;
    if (!synced_next) begin
      ready_beat = ready_idle;
    end else if (beat_next == 4'd13) begin
      ready_beat = cfg_ready && !used_after_pair[3];
    end else begin
      ready_beat = cfg_ready && !used_now[3] && (beat_next[0] || slot_ahead);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else if (!accept) begin
      in_ready <= ready_idle;
    end else if (in_first) begin
      in_ready <= ready_first;
    end else begin
      in_ready <= ready_beat;
    end
  end

  // row registers
  logic low_clk;
  logic high_clk;

  bic_clock_gate u_low_gate (
    .clk        (clk),
    .enable     ((beat_valid && (beat_first || (synced && !beat[0]))) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  bic_clock_gate u_high_gate (
    .clk        (clk),
    .enable     (odd_beat || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_beat <= beat_data;
  end

  always_ff @(posedge high_clk) begin
    high_beat <= beat_data;
  end

  // row write, then the row at the slicer one cycle later

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= 1'b0;
      row_last <= 1'b0;
      seq_init_valid <= 1'b0;
    end else begin
      row_write <= odd_beat;
      row_last <= last_beat;
      seq_init_valid <= row_write;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_beat) begin
      row_address <= {fill_pointer[2:0], beat[3:1]};
    end
  end

  // initial decisions come back after the tile's result latency
  logic [INIT_CAPTURE-1:0] init_valid;
  logic [INIT_CAPTURE-1:0] init_last;
  logic [INIT_CAPTURE-1:0][5:0] init_row;
  logic       write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < INIT_CAPTURE; i++) begin
        init_valid[i] <= 1'b0;
        init_last[i] <= 1'b0;
      end
      init_write <= 1'b0;
      write_last <= 1'b0;
    end else begin
      init_valid[0] <= row_write;
      init_last[0] <= row_last;
      for (int i = 1; i < INIT_CAPTURE; i++) begin
        init_valid[i] <= init_valid[i-1];
        init_last[i] <= init_last[i-1];
      end
      init_write <= init_valid[INIT_CAPTURE-1];
      write_last <= init_last[INIT_CAPTURE-1];
    end
  end

  always_ff @(posedge clk) begin
    init_row[0] <= row_address;
    for (int i = 1; i < INIT_CAPTURE; i++) begin
      init_row[i] <= init_row[i-1];
    end
    init_address <= init_row[INIT_CAPTURE-1];
  end

  assign init_capture = init_valid[INIT_CAPTURE-1];

  // a pair waits for a position once its last initial decisions are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_pointer <= '0;
    end else if (init_write && write_last) begin
      complete_pointer <= complete_pointer + 4'd1;
    end
  end

endmodule
