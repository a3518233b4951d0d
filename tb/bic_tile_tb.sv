// Port-level testbench of one bic_tile under the strip's frame schedule
`timescale 1ns / 1ps

// Passes every edge of a clock gate to the bench, which judges it by the gate's stage
module bic_tile_gate_monitor (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  string name;
  int    stage;

  initial begin
    name = $sformatf("%m");
    stage = bic_tile_tb.gate_stage(name);
  end

  always @(posedge GCLK) begin
    bic_tile_tb.gate_passed(stage, name);
  end

endmodule

// A gate's path differs between the RTL and the mutated netlist, but both keep the cell
bind ICGx1_ASAP7_75t_R bic_tile_gate_monitor u_gate_monitor (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

module bic_tile_tb;

  localparam int PERIOD = 128;
  localparam int SLOT = 16;
  localparam int PERIODS = 13;
  localparam int RESET_CYCLES = 6;
  localparam int FIRST_FRAME = 32;

  // Cycles of a frame in which each output group carries it: xi_out column n2 at 26 + n2,
  // xf_out the squarer output of column br(t) at 57 + t, res_ the data rows 1 to 7 at 91 + k2
  localparam int XI_FROM = 26;
  localparam int XI_TO = 41;
  localparam int XF_FROM = 57;
  localparam int XF_TO = 72;
  localparam int RES_FROM = 92;
  localparam int RES_TO = 98;

  // An output register may also move while the stages ahead of it fill, at most this early
  localparam int FILL_CYCLES = 4;

  // res_ of an initial-slicing row follows its eq_ cycle by this much
  localparam int RESULT_DELAY = 4;

  localparam int CYCLES = FIRST_FRAME + PERIODS * PERIOD + 1;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [3:0]  cfg_lane;
  logic [11:0] cfg_leak;
  logic [3:0]  cfg_shift;
  logic        seq_inv_valid;
  logic        seq_inv_first;
  logic        seq_init_valid;
  logic [3:0]  rb_dec_l;
  logic [3:0]  rb_dec_r;
  logic [23:0] rb_tap_l;
  logic [23:0] rb_tap_r;
  logic [23:0] xi_out_l;
  logic [23:0] xi_out_r;
  logic [23:0] xi_in_l;
  logic [23:0] xi_in_r;
  logic [11:0] xf_out_l;
  logic [11:0] xf_out_r;
  logic [23:0] xf_in_l;
  logic [23:0] xf_in_r;
  logic [23:0] eq_rx_l;
  logic [23:0] eq_rx_r;
  logic [23:0] eq_tap_l;
  logic [23:0] eq_tap_r;
  logic [3:0]  res_dec_l;
  logic [3:0]  res_dec_r;
  logic [23:0] res_z_l;
  logic [23:0] res_z_r;

  bic_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_lane      (cfg_lane),
    .cfg_leak      (cfg_leak),
    .cfg_shift     (cfg_shift),
    .seq_inv_valid (seq_inv_valid),
    .seq_inv_first (seq_inv_first),
    .seq_init_valid(seq_init_valid),
    .rb_dec_l      (rb_dec_l),
    .rb_dec_r      (rb_dec_r),
    .rb_tap_l      (rb_tap_l),
    .rb_tap_r      (rb_tap_r),
    .xi_out_l      (xi_out_l),
    .xi_out_r      (xi_out_r),
    .xi_in_l       (xi_in_l),
    .xi_in_r       (xi_in_r),
    .xf_out_l      (xf_out_l),
    .xf_out_r      (xf_out_r),
    .xf_in_l       (xf_in_l),
    .xf_in_r       (xf_in_r),
    .eq_rx_l       (eq_rx_l),
    .eq_rx_r       (eq_rx_r),
    .eq_tap_l      (eq_tap_l),
    .eq_tap_r      (eq_tap_r),
    .res_dec_l     (res_dec_l),
    .res_dec_r     (res_dec_r),
    .res_z_l       (res_z_l),
    .res_z_r       (res_z_r)
  );

  // Clock
  real    period_ns;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.680;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%0t)", message, $time);
    $fatal(1, "%s", message);
  endtask

  initial begin
    #5000;
    fail("watchdog after 5000 ns");
  end

  // Schedule: positions with a frame in each period. The first frame after reset has zero
  // channel taps, then come busy periods, an idle stretch, one more period and idle again.
  // Initial-slicing rows take odd cycles away from every frame's equalizer rows.
  logic [3:0] active [PERIODS];
  bit         slicing [CYCLES];
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    active[0] = 4'b0001;
    active[1] = 4'b1111;
    for (int k = 2; k < 7; k++) begin
      active[k] = 4'($urandom_range(1, 15));
    end
    for (int k = 7; k < PERIODS; k++) begin
      active[k] = 4'b0000;
    end
    active[10] = 4'($urandom_range(1, 15));
    for (int c = RESET_CYCLES + 2; c < CYCLES; c++) begin
      slicing[c] = (c % 2 == 1) && !frame_within(c, 86, 96) && $urandom_range(0, 3) == 0;
    end
  end

  function automatic logic [3:0] reversed(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // Received values of the initial-slicing rows, by cycle
  logic [23:0] sliced_l [longint];
  logic [23:0] sliced_r [longint];

  // Pins for one cycle. Every pin that the frame does not define carries random data.
  task automatic drive(input longint c);
    longint t;
    int k;
    int p;
    logic [3:0] row;
    logic in_frame;
    logic [23:0] received_l;
    logic [23:0] received_r;
    rst_n <= (c >= RESET_CYCLES);
    received_l = 24'($urandom);
    received_r = 24'($urandom);
    eq_rx_l <= received_l;
    eq_rx_r <= received_r;
    seq_init_valid <= slicing_at(c);
    if (slicing_at(c)) begin
      sliced_l[c] = received_l;
      sliced_r[c] = received_r;
    end
    cfg_leak <= 12'($urandom);
    cfg_shift <= 4'($urandom);
    rb_dec_l <= 4'($urandom);
    rb_dec_r <= 4'($urandom);
    rb_tap_l <= 24'($urandom);
    rb_tap_r <= 24'($urandom);
    xi_in_l <= 24'($urandom);
    xi_in_r <= 24'($urandom);
    xf_in_l <= 24'($urandom);
    xf_in_r <= 24'($urandom);
    eq_tap_l <= 24'($urandom);
    eq_tap_r <= 24'($urandom);
    seq_inv_valid <= 1'b0;
    seq_inv_first <= 1'b0;
    if (c < FIRST_FRAME) begin
      return;
    end
    t = c - FIRST_FRAME;
    k = int'(t / PERIOD);
    p = int'((t % PERIOD) / SLOT);
    in_frame = (k < PERIODS) && (p < 4) && active[k][p];
    if (!in_frame) begin
      rb_tap_l <= 24'd0;
      rb_tap_r <= 24'd0;
      return;
    end
    row = reversed(4'(t % SLOT));
    seq_inv_valid <= 1'b1;
    seq_inv_first <= (t % SLOT == 0);
    if (row < 4'd1 || row > 4'd7 || k == 0) begin
      rb_tap_l <= 24'd0;
      rb_tap_r <= 24'd0;
    end
  endtask

  function automatic bit frame_at(input longint s);
    longint t;
    int k;
    int p;
    if (s < FIRST_FRAME || (s - FIRST_FRAME) % SLOT != 0) begin
      return 1'b0;
    end
    t = s - FIRST_FRAME;
    k = int'(t / PERIOD);
    p = int'((t % PERIOD) / SLOT);
    return k < PERIODS && p < 4 && active[k][p];
  endfunction

  function automatic bit slicing_at(input longint c);
    return c >= 0 && c < CYCLES && slicing[c];
  endfunction

  // Whether an initial-slicing row was on eq_ between first and last cycles before c
  function automatic bit slicing_within(input longint c, input int first, input int last);
    for (longint s = c - last; s <= c - first; s++) begin
      if (slicing_at(s)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Whether a frame started between first and last cycles before c
  function automatic bit frame_within(input longint c, input int first, input int last);
    for (longint s = c - last; s <= c - first; s++) begin
      if (frame_at(s)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Initial slicing holds the beat estimate at zero, so Z is the received value
  function automatic logic [1:0] level(input logic [11:0] value);
    if ($signed(value) < -12'sd512) begin
      return 2'b00;
    end
    if ($signed(value) < 12'sd0) begin
      return 2'b01;
    end
    if ($signed(value) < 12'sd512) begin
      return 2'b11;
    end
    return 2'b10;
  endfunction

  task automatic check_slicing(input longint c, input logic [23:0] received, input logic [23:0] cleaned, input logic [3:0] decision, input string side);
    logic [3:0] expected;
    expected = {level(received[23:12]), level(received[11:0])};
    if (cleaned !== received || decision !== expected) begin
      fail($sformatf("res_%s of the initial-slicing row of cycle %0d is %h %h, expected %h %h", side, c - RESULT_DELAY, decision, cleaned, expected, received));
    end
  endtask

  // Clock gates. A gate may pass an edge only in its stage's cycles of a frame or of an
  // initial-slicing row, or while the local reset, two cycles behind rst_n, forces it open.
  typedef struct {
    string key;
    int    first;
    int    last;
    int    forward_first;
    int    forward_last;
    int    slicing_first;
    int    slicing_last;
  } gate_window_t;

  localparam int GATES = 18;
  localparam int UNKNOWN_GATE = GATES;
  localparam int RESET_DELAY = 2;

  // Cycles from t = 0 of the frame and of its forward half, and from the eq_ cycle of a slicing
  // row. No register between the xi_in and xf_out registers has a specified cycle, so those
  // stages share the whole span. The lane twiddles look their column up ahead of the multiplier.
  gate_window_t windows [GATES] = '{
    '{"u_gate_rb.",                0,  15,  0,  -1, 0, -1},
    '{"u_gate_rebuild.",           1,  17,  0,  -1, 0, -1},
    '{"g_stage[",                  3,  38, 67, 102, 0, -1},
    '{"u_gate_twiddle16.",         3,  38, 67, 102, 0, -1},
    '{"u_gate_inverse_twiddle.",  20,  40,  0,  -1, 0, -1},
    '{"u_gate_xi_in.",            33,  48,  0,  -1, 0, -1},
    '{"u_gate_config.",           33,  33,  0,  -1, 0, -1},
    '{"u_gate_mixer.",            34,  71,  0,  -1, 0, -1},
    '{"u_gate_round.",            34,  71,  0,  -1, 0, -1},
    '{"u_gate_limit.",            34,  71,  0,  -1, 0, -1},
    '{"u_gate_squarer.",          34,  71,  0,  -1, 0, -1},
    '{"u_gate_padding.",          34,  71,  0,  -1, 0, -1},
    '{"g_slot[",                  34,  71,  0,  -1, 0, -1},
    '{"u_gate_xf_out.",           56,  71,  0,  -1, 0, -1},
    '{"u_gate_xf_in.",            64,  79,  0,  -1, 0, -1},
    '{"u_gate_forward_twiddle.",  61,  81,  0,  -1, 0, -1},
    '{"u_gate_eq_pins.",          88,  94,  0,  -1, 0,  0},
    '{"u_gate_equalize.",         89,  97,  0,  -1, 1,  3}
  };

  int gates_found [GATES + 1];

  function automatic bit contains(input string text, input string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int gate_stage(input string name);
    int stage;
    stage = UNKNOWN_GATE;
    for (int k = 0; k < GATES; k++) begin
      if (contains(name, windows[k].key)) begin
        stage = k;
      end
    end
    gates_found[stage] = gates_found[stage] + 1;
    return stage;
  endfunction

  task automatic gate_passed(input int stage, input string name);
    longint c;
    c = cycle;
    if (c - RESET_DELAY < RESET_CYCLES || stage == UNKNOWN_GATE) begin
      return;
    end
    if (frame_within(c, windows[stage].first, windows[stage].last)
        || frame_within(c, windows[stage].forward_first, windows[stage].forward_last)
        || slicing_within(c, windows[stage].slicing_first, windows[stage].slicing_last)) begin
      return;
    end
    fail($sformatf("clock gate %s passed an edge in cycle %0d, outside its stage's cycles", name, c));
  endtask

  // Checks on the values of the cycle that just ended
  logic [47:0] xi_last;
  logic [23:0] xf_last;
  logic [55:0] res_last;
  int changes;

  task automatic check(input longint c);
    longint zero_from;
    if (c >= RESET_CYCLES + 4) begin
      if ({xi_out_l, xi_out_r} !== xi_last) begin
        changes = changes + 1;
        if (!frame_within(c, XI_FROM - FILL_CYCLES, XI_TO)) begin
          fail($sformatf("xi_out changed in cycle %0d, outside the columns of every frame", c));
        end
      end
      if ({xf_out_l, xf_out_r} !== xf_last && !frame_within(c, XF_FROM - FILL_CYCLES, XF_TO)) begin
        fail($sformatf("xf_out changed in cycle %0d, outside the columns of every frame", c));
      end
      if ({res_dec_l, res_dec_r, res_z_l, res_z_r} !== res_last && !frame_within(c, RES_FROM - FILL_CYCLES, RES_TO)
          && !slicing_within(c, RESULT_DELAY - FILL_CYCLES, RESULT_DELAY)) begin
        fail($sformatf("res_ changed in cycle %0d, outside the data rows of every frame and every initial-slicing row", c));
      end
    end
    if (slicing_at(c - RESULT_DELAY)) begin
      check_slicing(c, sliced_l[c - RESULT_DELAY], res_z_l, res_dec_l, "l");
      check_slicing(c, sliced_r[c - RESULT_DELAY], res_z_r, res_dec_r, "r");
    end
    zero_from = FIRST_FRAME + XI_FROM;
    if (c >= zero_from && c < zero_from + SLOT && (xi_out_l !== 24'd0 || xi_out_r !== 24'd0)) begin
      fail($sformatf("xi_out column %0d of a frame with zero taps is %h %h", c - zero_from, xi_out_l, xi_out_r));
    end
    xi_last = {xi_out_l, xi_out_r};
    xf_last = {xf_out_l, xf_out_r};
    res_last = {res_dec_l, res_dec_r, res_z_l, res_z_r};
  endtask

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    cfg_lane = 4'd5;
    rst_n = 1'b0;
    cycle = 0;
    changes = 0;
    xi_last = '0;
    xf_last = '0;
    res_last = '0;
    drive(0);
  end

  always @(posedge clk) begin
    check(cycle);
    cycle <= cycle + 1;
    drive(cycle + 1);
    if (cycle == FIRST_FRAME + PERIODS * PERIOD) begin
      if (changes == 0) begin
        fail("the tile outputs never changed");
      end
      if (gates_found[UNKNOWN_GATE] != 0) begin
        fail($sformatf("%0d clock gates of no known stage", gates_found[UNKNOWN_GATE]));
      end
      for (int k = 0; k < GATES; k++) begin
        if (gates_found[k] == 0) begin
          fail($sformatf("no clock gate matches %s", windows[k].key));
        end
      end
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
