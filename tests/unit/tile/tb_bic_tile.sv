// One tile against the model's per-cycle vectors, with the bench standing in for both networks
module tb_bic_tile;

  localparam int IN_WIDTH = 4 + 12 + 4 + 8 + 24 * 10;
  localparam int OUT_WIDTH = 4 + 24 * 2 + 12 * 2 + 4 * 2 + 24 * 2;
  localparam int DEPTH = 4096;
  localparam int REPORT_LIMIT = 20;

  logic        clk = 1'b0;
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

  logic [IN_WIDTH-1:0]  stimulus [DEPTH];
  logic [OUT_WIDTH-1:0] expected [DEPTH];
  logic [31:0]          cycle_word [1];
  string                folder;
  int                   lane;
  int                   cycles;
  int                   cycle;
  int                   checked [4];
  int                   failed;

  bic_tile u_dut (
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

  always #5 clk = ~clk;

  task automatic apply(input logic [IN_WIDTH-1:0] word);
    {rst_n, seq_inv_valid, seq_inv_first, seq_init_valid, cfg_leak, cfg_shift, rb_dec_l, rb_dec_r,
     rb_tap_l, rb_tap_r, xi_in_l, xi_in_r, xf_in_l, xf_in_r, eq_rx_l, eq_rx_r, eq_tap_l, eq_tap_r} = word;
  endtask

  task automatic compare(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("MISMATCH cycle %0d %s: got %h, expected %h", cycle, what, got, want);
      end
    end
  endtask

  task automatic check(input logic [OUT_WIDTH-1:0] word);
    logic        check_xi;
    logic        check_xf;
    logic        check_res;
    logic        check_init;
    logic [23:0] want_xi_l;
    logic [23:0] want_xi_r;
    logic [11:0] want_xf_l;
    logic [11:0] want_xf_r;
    logic [3:0]  want_dec_l;
    logic [3:0]  want_dec_r;
    logic [23:0] want_z_l;
    logic [23:0] want_z_r;

    {check_xi, check_xf, check_res, check_init, want_xi_l, want_xi_r, want_xf_l, want_xf_r,
     want_dec_l, want_dec_r, want_z_l, want_z_r} = word;
    if (check_xi) begin
      checked[0]++;
      compare("xi_out_l", 32'(xi_out_l), 32'(want_xi_l));
      compare("xi_out_r", 32'(xi_out_r), 32'(want_xi_r));
    end
    if (check_xf) begin
      checked[1]++;
      compare("xf_out_l", 32'(xf_out_l), 32'(want_xf_l));
      compare("xf_out_r", 32'(xf_out_r), 32'(want_xf_r));
    end
    if (check_res || check_init) begin
      checked[check_res ? 2 : 3]++;
      compare("res_dec_l", 32'(res_dec_l), 32'(want_dec_l));
      compare("res_dec_r", 32'(res_dec_r), 32'(want_dec_r));
      compare("res_z_l", 32'(res_z_l), 32'(want_z_l));
      compare("res_z_r", 32'(res_z_r), 32'(want_z_r));
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/dp/tile_bench/lane5";
    end
    if (!$value$plusargs("lane=%d", lane)) begin
      lane = 5;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/cycles.hex"}, cycle_word);
    cycles = int'(cycle_word[0]);
    if (cycles <= 0 || cycles > DEPTH) begin
      $fatal(1, "no usable vectors in %s", folder);
    end

    cfg_lane = 4'(lane);
    scan_en = 1'b0;
    scan_in = 4'd0;
    failed = 0;
    for (int i = 0; i < 4; i++) begin
      checked[i] = 0;
    end

    // inputs change and outputs are read at the falling edge
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check(expected[cycle]);
      apply(stimulus[cycle]);
    end

    $display("lane %0d: checked %0d xi_out, %0d xf_out, %0d forward rows, %0d initial rows; %0d mismatches",
             lane, checked[0], checked[1], checked[2], checked[3], failed);
    if (checked[0] == 0 || checked[1] == 0 || checked[2] == 0 || checked[3] == 0) begin
      $error("a kind of output was never checked");
    end
    if (failed != 0) begin
      $error("tile bench failed");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
