// APB tap access in the free cycles of the tap macros. A write is a read of
// the whole word and a write of the merged word in a later free cycle,
// because the macro has no write mask. A write to a busy bank is refused
// before the macro is touched. The word is held in a register at the end of
// the strip that holds its macros, and a read returns one cycle later.
module bic_tap_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tap_req,
  input  logic         tap_write,
  input  logic [9:0]   tap_index,
  input  logic [23:0]  tap_wdata,
  output logic         tap_ack,
  output logic [23:0]  tap_rdata,
  output logic         tap_error,
  input  logic [1:0]   bank_busy,

  input  logic         slot_next,
  output logic         tap_access,
  output logic         tap_access_write,
  output logic [3:0]   tap_select,
  output logic [5:0]   tap_address,
  output logic [383:0] tap_write_data,
  input  logic [767:0] tap_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    READING,
    CAPTURE,
    RETURNING,
    WRITE_WAIT,
    WRITING
  } state_t;

  state_t     state;
  logic       side;
  logic       east;
  logic [3:0] lane;
  logic [2:0] slot;

  // index {sideband, bank, kind, subcarrier}: subcarrier s is lane s[3:0] of row s[6:4] + 1
  assign side = tap_index[9];
  assign lane = tap_index[3:0];
  assign east = lane[2];
  assign slot = {lane[3], lane[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tap_ack <= 1'b0;
      tap_error <= 1'b0;
      tap_access <= 1'b0;
      tap_access_write <= 1'b0;
    end else begin
      tap_ack <= 1'b0;
      tap_error <= 1'b0;
      tap_access <= 1'b0;
      tap_access_write <= 1'b0;
      case (state)
        IDLE: begin
          if (tap_req && !tap_ack) begin
            if (tap_write && bank_busy[tap_index[8]]) begin
              tap_ack <= 1'b1;
              tap_error <= 1'b1;
            end else if (slot_next) begin
              tap_access <= 1'b1;
              state <= READING;
            end
          end
        end
        READING: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          if (tap_write) begin
            state <= WRITE_WAIT;
          end else begin
            state <= RETURNING;
          end
        end
        RETURNING: begin
          tap_ack <= 1'b1;
          state <= IDLE;
        end
        WRITE_WAIT: begin
          if (slot_next) begin
            tap_access <= 1'b1;
            tap_access_write <= 1'b1;
            state <= WRITING;
          end
        end
        default: begin
          tap_ack <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    tap_select <= 4'b0001 << {side, east};
    tap_address <= {1'b0, tap_index[8:7], tap_index[6:4]};
  end

  // Word registers, one at each end of the strip next to its two macros:
  // the addressed sideband's word, with the new tap merged in for a write.
  // Each end's macros write from their own register.
  logic [383:0] side_lanes;
  logic [1:0][191:0] end_word;

  assign side_lanes = tap_read_data[384*side +: 384];

  for (genvar h = 0; h < 2; h++) begin : g_end
    logic         word_clk;
    logic [191:0] word;
    logic [191:0] merged;

    assign word = (h == 0) ? {side_lanes[287:192], side_lanes[95:0]} : {side_lanes[383:288], side_lanes[191:96]};

    // Each tap has its own constant select, because a variable part-select write comes back
    // from a netlist rewrite as a select that starts below bit 0, which the simulator misreads.
    always_comb begin
      merged = word;
      for (int s = 0; s < 8; s++) begin
        if (tap_write && (slot == 3'(s))) begin
          merged[24*s +: 24] = tap_wdata;
        end
      end
    end

    bic_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (((state == CAPTURE) && (east == 1'(h))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      end_word[h] <= merged;
    end

    assign tap_write_data[192*h +: 192] = end_word[h];
  end

  // read data, near the APB block
  logic         read_clk;
  logic [191:0] addressed_word;

  assign addressed_word = end_word[east];

  bic_clock_gate u_read_gate (
    .clk        (clk),
    .enable     ((state == RETURNING) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    tap_rdata <= addressed_word[24*slot +: 24];
  end

  // The read select comes from the held tap index, which the constraints time over two cycles into tap_rdata
  a_index_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (state == RETURNING) |-> $stable(tap_index))
    else $error("tap index changed before its read data was taken");

endmodule
