// Lane tile at its pins against the reference model's per-cycle vectors, with the bench as the strip
`timescale 1ns / 1ps

module bic_tile_main_tb;

  localparam int IN_WIDTH = 272;
  localparam int OUT_WIDTH = 134;
  localparam int DEPTH = 8192;
  localparam int REPORT_LIMIT = 5;
  localparam string FOLDER = "tests/cases/tile/";

  // output group modes
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] HOLD = 2'd1;
  localparam logic [1:0] EXACT = 2'd2;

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

  logic [IN_WIDTH-1:0]  stimulus [DEPTH];
  logic [OUT_WIDTH-1:0] expected [DEPTH];
  logic [31:0]          shape [5];
  string                test;
  real                  period_ns;
  int                   cycles;
  int                   cycle;
  int                   failures;
  int                   checked [3][3];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.680;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $time);
    $fatal(1, "%s", message);
  endtask

  task automatic apply(input logic [IN_WIDTH-1:0] word);
    {rst_n, cfg_lane, seq_inv_valid, seq_inv_first, seq_init_valid, cfg_leak, cfg_shift, rb_dec_l, rb_dec_r,
     rb_tap_l, rb_tap_r, xi_in_l, xi_in_r, xf_in_l, xf_in_r, eq_rx_l, eq_rx_r, eq_tap_l, eq_tap_r} = word;
  endtask

  // Output groups as the vectors pack them
  logic [47:0] xi_now;
  logic [23:0] xf_now;
  logic [55:0] res_now;
  logic [47:0] xi_last;
  logic [23:0] xf_last;
  logic [55:0] res_last;

  task automatic judge(input int group, input string name, input logic [1:0] mode, input logic [55:0] now,
                       input logic [55:0] last, input logic [55:0] want);
    case (mode)
      EXACT: begin
        checked[group][EXACT]++;
        if (now !== want) begin
          failures++;
          $display("MISMATCH cycle %0d %s: %h, model %h", cycle, name, now, want);
        end
      end
      HOLD: begin
        checked[group][HOLD]++;
        if (now !== last) begin
          failures++;
          $display("MISMATCH cycle %0d %s changed from %h to %h outside its frames' cycles", cycle, name, last, now);
        end
      end
      FREE: checked[group][FREE]++;
      default: fail($sformatf("mode %0d in the vectors", mode));
    endcase
  endtask

  task automatic check(input logic [OUT_WIDTH-1:0] word);
    logic [1:0]  mode_xi;
    logic [1:0]  mode_xf;
    logic [1:0]  mode_res;
    logic [47:0] want_xi;
    logic [23:0] want_xf;
    logic [55:0] want_res;
    {mode_xi, mode_xf, mode_res, want_xi, want_xf, want_res} = word;
    xi_now = {xi_out_l, xi_out_r};
    xf_now = {xf_out_l, xf_out_r};
    res_now = {res_dec_l, res_dec_r, res_z_l, res_z_r};
    judge(0, "xi_out", mode_xi, 56'(xi_now), 56'(xi_last), 56'(want_xi));
    judge(1, "xf_out", mode_xf, 56'(xf_now), 56'(xf_last), 56'(want_xf));
    judge(2, "res_", mode_res, res_now, res_last, want_res);
    xi_last = xi_now;
    xf_last = xf_now;
    res_last = res_now;
    if (failures >= REPORT_LIMIT) begin
      fail($sformatf("%0d mismatches", failures));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $readmemh({FOLDER, test, "_shape.hex"}, shape);
    $readmemh({FOLDER, test, "_in.hex"}, stimulus);
    $readmemh({FOLDER, test, "_out.hex"}, expected);
    cycles = int'(shape[0]);
    if (cycles <= 0 || cycles > DEPTH) begin
      fail($sformatf("no usable vectors for test %s", test));
    end
    for (int i = 1; i < 5; i++) begin
      if (int'(shape[i]) >= cycles) begin
        fail($sformatf("window edge %0d at cycle %0d, after the last cycle", i, shape[i]));
      end
    end
    $display("bic_tile_main_tb: test %s, %0d cycles, clk period %0.3f ns", test, cycles, period_ns);

    scan_en = 1'b0;
    scan_in = 4'd0;
    failures = 0;
    cycle = 0;
    apply(stimulus[0]);

    // inputs change and outputs are read at the falling edge
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle == int'(shape[1]) && shape[1] != 0) begin
        $display("FIGURE workload_from_ns %0.1f", $realtime - period_ns / 2.0);
      end
      if (cycle == int'(shape[2]) && shape[2] != 0) begin
        $display("FIGURE workload_to_ns %0.1f", $realtime - period_ns / 2.0);
      end
      if (cycle == int'(shape[3]) && shape[3] != 0) begin
        $display("FIGURE idle_from_ns %0.1f", $realtime - period_ns / 2.0);
      end
      if (cycle == int'(shape[4]) && shape[4] != 0) begin
        $display("FIGURE idle_to_ns %0.1f", $realtime - period_ns / 2.0);
      end
      check(expected[cycle]);
      apply(stimulus[cycle]);
    end

    $display("model values: xi_out %0d, xf_out %0d, res_ %0d; held: xi_out %0d, xf_out %0d, res_ %0d; free: %0d %0d %0d",
             checked[0][EXACT], checked[1][EXACT], checked[2][EXACT], checked[0][HOLD], checked[1][HOLD],
             checked[2][HOLD], checked[0][FREE], checked[1][FREE], checked[2][FREE]);
    $display("FIGURE cycles %0d", cycles);
    if (failures != 0) begin
      fail($sformatf("%0d mismatches", failures));
    end
    for (int group = 0; group < 3; group++) begin
      if (checked[group][HOLD] == 0 || (test != "idle" && checked[group][EXACT] == 0)) begin
        fail($sformatf("output group %0d was never checked", group));
      end
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #0.001;
    #(period_ns * real'(DEPTH + 100));
    fail("watchdog");
  end

endmodule
