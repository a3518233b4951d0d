// Tile schedule shared by the tile testbench and the per-copy checker of the top-level bench
`timescale 1ns / 1ps

package bic_tile_schedule;

  localparam int TILES = 16;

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

  // The local reset follows rst_n by this many cycles and holds every gate open
  localparam int RESET_DELAY = 2;

  // Clock gates. A gate may pass an edge only in its stage's cycles of a frame or of an
  // initial-slicing row, or while the local reset forces it open.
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

  // Cycles from t = 0 of the frame and of its forward half, and from the eq_ cycle of a slicing
  // row. No register between the xi_in and xf_out registers has a specified cycle, so those
  // stages share the whole span. The lane twiddles look their column up ahead of the multiplier.
  gate_window_t gate_windows [GATES] = '{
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

  // Edges that each tile copy's gates passed since its checker last looked, and the gates found
  logic [GATES-1:0] gate_edges [TILES] = '{default: '0};
  int               gates_found [TILES][GATES + 1] = '{default: '{default: 0}};

  function automatic int find(input string text, input string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int stage_of(input string name);
    int stage;
    stage = UNKNOWN_GATE;
    for (int k = 0; k < GATES; k++) begin
      if (find(name, gate_windows[k].key) >= 0) begin
        stage = k;
      end
    end
    return stage;
  endfunction

  // Tile copy from an instance path such as dut.g_tile[12].u_tile (a netlist may prefix it);
  // -1 outside every tile
  function automatic int tile_of(input string path);
    int at;
    int index;
    byte digit;
    at = find(path, "g_tile[");
    if (at < 0) begin
      return -1;
    end
    index = 0;
    for (int i = at + 7; i < path.len(); i++) begin
      digit = path.getc(i);
      if (digit < "0" || digit > "9") begin
        break;
      end
      index = 10 * index + int'(digit - "0");
    end
    return index < TILES ? index : -1;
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

  function automatic logic [3:0] decision(input logic [23:0] received);
    return {level(received[23:12]), level(received[11:0])};
  endfunction

endpackage

// Passes each edge of a tile's clock gate to that copy's checker. Gates outside every tile
// (the strip's) are left alone.
module bic_tile_gate_probe
  import bic_tile_schedule::*;
(
  input wire GCLK
);

  int tile;
  int stage;

  initial begin
    tile = tile_of($sformatf("%m"));
    stage = stage_of($sformatf("%m"));
    if (tile >= 0) begin
      gates_found[tile][stage] = gates_found[tile][stage] + 1;
    end
  end

  always @(posedge GCLK) begin
    if (tile >= 0 && stage != UNKNOWN_GATE) begin
      gate_edges[tile][stage] = 1'b1;
    end
  end

endmodule

// Checks one tile copy in the top-level bench from its own pins and its clock gates' edges.
// We keep one bit per clk edge of each pin's history, shifted on the falling edge, so that bit k
// stands for the edge k cycles before the coming one and every window is a fixed mask over it.
module bic_tile_checker
  import bic_tile_schedule::*;
(
  input wire        clk,
  input wire        rst_n,
  input wire        seq_inv_first,
  input wire        seq_init_valid,
  input wire [23:0] eq_rx_l,
  input wire [23:0] eq_rx_r,
  input wire [23:0] xi_out_l,
  input wire [23:0] xi_out_r,
  input wire [11:0] xf_out_l,
  input wire [11:0] xf_out_r,
  input wire [3:0]  res_dec_l,
  input wire [3:0]  res_dec_r,
  input wire [23:0] res_z_l,
  input wire [23:0] res_z_r
);

  localparam int HISTORY = 128;
  localparam int SLICING_HISTORY = 8;

  string name;
  int    tile;

  logic [HISTORY-1:0]         gate_frames [GATES];
  logic [SLICING_HISTORY-1:0] gate_slicing [GATES];
  logic [HISTORY-1:0]         xi_frames;
  logic [HISTORY-1:0]         xf_frames;
  logic [HISTORY-1:0]         res_frames;
  logic [SLICING_HISTORY-1:0] res_slicing;

  function automatic logic [HISTORY-1:0] span(input int first, input int last);
    logic [HISTORY-1:0] mask;
    mask = '0;
    for (int k = first; k <= last; k++) begin
      mask[k] = 1'b1;
    end
    return mask;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: %s: %s (%0t)", name, message, $time);
    $fatal(1, "%s", message);
  endtask

  // A gate edge k cycles after a frame start sits at bit k + 1, and an output that the tile
  // testbench judges in cycle c (loaded at the edge before it) at bit c
  initial begin
    name = $sformatf("%m");
    tile = tile_of(name);
    for (int g = 0; g < GATES; g++) begin
      gate_frames[g] = span(gate_windows[g].first + 1, gate_windows[g].last + 1)
                     | span(gate_windows[g].forward_first + 1, gate_windows[g].forward_last + 1);
      gate_slicing[g] = SLICING_HISTORY'(span(gate_windows[g].slicing_first + 1, gate_windows[g].slicing_last + 1));
    end
    xi_frames = span(XI_FROM - FILL_CYCLES, XI_TO);
    xf_frames = span(XF_FROM - FILL_CYCLES, XF_TO);
    res_frames = span(RES_FROM - FILL_CYCLES, RES_TO);
    res_slicing = SLICING_HISTORY'(span(RESULT_DELAY - FILL_CYCLES, RESULT_DELAY));
  end

  // Every stage needs a gate in this copy, and no gate of the copy may lack a stage. The gate
  // simulation of sign-off turns the cells of a netlist into expressions, which leaves no gate
  // cell for a probe, so a copy without any gate is judged at its pins alone and says so.
  task automatic check_gates_found();
    int found;
    if (tile < 0) begin
      fail("no tile copy in the instance path");
    end
    found = 0;
    for (int g = 0; g <= GATES; g++) begin
      found = found + gates_found[tile][g];
    end
    if (found == 0) begin
      $display("%s: no clock gate cell in this tile copy, so its gates are not judged", name);
      return;
    end
    if (gates_found[tile][UNKNOWN_GATE] != 0) begin
      fail($sformatf("%0d clock gates of no known stage", gates_found[tile][UNKNOWN_GATE]));
    end
    for (int g = 0; g < GATES; g++) begin
      if (gates_found[tile][g] == 0) begin
        fail($sformatf("no clock gate matches %s", gate_windows[g].key));
      end
    end
  endtask

  // Histories, bit k for the edge k cycles before the coming one
  longint                     cycle;
  bit                         judged;
  logic [7:0]                 resets;
  logic [HISTORY-1:0]         starts;
  logic [SLICING_HISTORY-1:0] slicing;
  logic [47:0]                received [SLICING_HISTORY];

  logic [GATES-1:0] edges;
  logic [47:0]      xi_last;
  logic [23:0]      xf_last;
  logic [55:0]      res_last;
  int               slicing_rows;

  initial begin
    cycle = 0;
    judged = 1'b0;
    resets = '0;
    starts = '0;
    slicing = '0;
    slicing_rows = 0;
  end

  task automatic check_slicing_result();
    logic [23:0] received_l;
    logic [23:0] received_r;
    {received_l, received_r} = received[(cycle - RESULT_DELAY) % SLICING_HISTORY];
    slicing_rows = slicing_rows + 1;
    if (res_z_l !== received_l || res_dec_l !== decision(received_l)
        || res_z_r !== received_r || res_dec_r !== decision(received_r)) begin
      fail($sformatf("res_ of an initial-slicing row is %h %h %h %h, expected %h %h %h %h", res_dec_l, res_z_l,
                     res_dec_r, res_z_r, decision(received_l), received_l, decision(received_r), received_r));
    end
  endtask

  task automatic step();
    // A falling edge at time zero comes from the power-up value of clk
    if ($time == 0) begin
      return;
    end

    // pins of the edge ahead
    cycle = cycle + 1;
    resets = {resets[6:0], rst_n === 1'b0};
    received[cycle % SLICING_HISTORY] = {eq_rx_l, eq_rx_r};
    starts = {starts[HISTORY-2:0], seq_inv_first === 1'b1};
    slicing = {slicing[SLICING_HISTORY-2:0], seq_init_valid === 1'b1};

    if (cycle == 1) begin
      check_gates_found();
    end
    if (tile < 0) begin
      return;
    end

    // Judged once the local reset has forced the gates open for two edges in a row. The enables
    // that the control registers in the first of them still come from its power-up state.
    edges = gate_edges[tile];
    gate_edges[tile] = '0;
    if (resets[RESET_DELAY + 1]) begin
      judged = judged || resets[RESET_DELAY + 2];
    end else if (judged) begin
      for (int g = 0; g < GATES; g++) begin
        if (edges[g] && (starts & gate_frames[g]) == '0 && (slicing & gate_slicing[g]) == '0) begin
          fail($sformatf("clock gate %s passed an edge outside its stage's cycles", gate_windows[g].key));
        end
      end
      if ({xi_out_l, xi_out_r} !== xi_last && (starts & xi_frames) == '0) begin
        fail("xi_out changed outside the columns of every frame");
      end
      if ({xf_out_l, xf_out_r} !== xf_last && (starts & xf_frames) == '0) begin
        fail("xf_out changed outside the columns of every frame");
      end
      if ({res_dec_l, res_dec_r, res_z_l, res_z_r} !== res_last && (starts & res_frames) == '0
          && (slicing & res_slicing) == '0) begin
        fail("res_ changed outside the data rows of every frame and every initial-slicing row");
      end
      if (slicing[RESULT_DELAY]) begin
        check_slicing_result();
      end
    end
    xi_last = {xi_out_l, xi_out_r};
    xf_last = {xf_out_l, xf_out_r};
    res_last = {res_dec_l, res_dec_r, res_z_l, res_z_r};

    // The control's reset at the edge ahead drops that edge's frame or slicing row and forgets
    // the frames before it. The gates stay forced open until the reset state drives them.
    if (resets[RESET_DELAY]) begin
      starts = '0;
      slicing = '0;
    end
  endtask

  always @(negedge clk) begin
    step();
  end

  final begin
    if ($test$plusargs("verbose")) begin
      $display("%s: %0d initial-slicing rows checked", name, slicing_rows);
    end
  end

endmodule
