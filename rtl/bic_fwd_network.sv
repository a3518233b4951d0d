// Forward cross-lane transform of one sideband. Every cycle we take one column
// of sixteen squarer outputs, lane q from tile q holding time lane br(q), and
// run the DIT16 flow graph as butterfly ranks at distance 1, 2, 4 and 8 with
// the constant W16 twiddles between the second and third. Output k1 leaves at
// position k1. The inputs are real and non-negative, so we register only the
// parts that can be nonzero and distinct, and rebuild full complex views of
// each rank for the butterflies, where the zero parts cost no logic.
module bic_fwd_network (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic [191:0] in_data,
  output logic [383:0] out_data
);

  logic        gated_clk;

  logic [10:0] in_q    [16];
  logic [23:0] in_v    [16];

  logic [23:0] rank1_d      [16];
  logic [10:0] rank1_sum_q  [8];
  logic [11:0] rank1_diff_q [8];
  logic [23:0] rank1_v      [16];

  logic [23:0] rank2_d        [16];
  logic [10:0] rank2_even_q   [4];
  logic [11:0] rank2_half_q   [4];
  logic [11:0] rank2_odd_re_q [4];
  logic [11:0] rank2_odd1_im_q[4];
  logic [11:0] rank2_odd3_im_q[4];
  logic [23:0] rank2_v        [16];

  logic [23:0] twiddle_d [16];
  logic [23:0] twiddle_q [16];
  logic [10:0] twiddle_even_q [4];
  logic [11:0] twiddle_odd_re_q;
  logic [11:0] twiddle_lane1_im_q;
  logic [11:0] twiddle_lane3_im_q;
  logic [11:0] twiddle_lane2_q;
  logic [11:0] twiddle_lane6_q;
  logic [23:0] twiddle_v [16];

  logic [23:0] rank3_d [16];
  logic [23:0] rank3_q [16];
  logic [10:0] rank3_lane0_q;
  logic [10:0] rank3_lane8_q;
  logic [11:0] rank3_lane4_q;
  logic [11:0] rank3_lane12_q;
  logic [11:0] rank3_lane26_re_q;
  logic [11:0] rank3_lane2_im_q;
  logic [11:0] rank3_lane6_im_q;
  logic [23:0] rank3_v [16];

  logic [23:0] rank4_d [16];
  logic [23:0] rank4_q [16];
  logic [10:0] rank4_lane0_q;
  logic [11:0] rank4_lane8_q;
  logic [11:0] rank4_lane412_re_q;
  logic [11:0] rank4_lane4_im_q;
  logic [11:0] rank4_lane12_im_q;

  logic [23:0] out_q [16];
  logic [10:0] out_lane0_q;
  logic [11:0] out_lane8_q;
  logic [11:0] out_lane412_re_q;
  logic [11:0] out_lane4_im_q;
  logic [11:0] out_lane12_im_q;

  // Clock gate, held open in reset
  bic_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Input register, 11 bits because the squarer output is 0 to 2047
  always_ff @(posedge gated_clk) begin
    for (int q = 0; q < 16; q++) begin
      in_q[q] <= in_data[12*q +: 11];
    end
  end

  for (genvar q = 0; q < 16; q++) begin : g_in_view
    assign in_v[q] = {13'd0, in_q[q]};
  end

  // Rank 1, distance 1, real
  for (genvar j = 0; j < 8; j++) begin : g_rank1
    bic_net_butterfly u_butterfly (
      .a   (in_v[2*j]),
      .b   (in_v[2*j+1]),
      .sum (rank1_d[2*j]),
      .diff(rank1_d[2*j+1])
    );
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 8; j++) begin
      rank1_sum_q[j]  <= rank1_d[2*j][10:0];
      rank1_diff_q[j] <= rank1_d[2*j+1][11:0];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_rank1_view
    assign rank1_v[2*j]   = {13'd0, rank1_sum_q[j]};
    assign rank1_v[2*j+1] = {12'd0, rank1_diff_q[j]};
  end

  // Rank 2, distance 2, -j on lanes 3, 7, 11 and 15
  for (genvar j = 0; j < 8; j++) begin : g_rank2
    localparam int A = j % 2 + 4 * (j / 2);

    bic_net_butterfly #(
      .ROTATE(-(j % 2))
    ) u_butterfly (
      .a   (rank1_v[A]),
      .b   (rank1_v[A+2]),
      .sum (rank2_d[A]),
      .diff(rank2_d[A+2])
    );
  end

  // Lanes 4h and 4h+2 are real, and lanes 4h+1 and 4h+3 share the real part
  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 4; h++) begin
      rank2_even_q[h]    <= rank2_d[4*h][10:0];
      rank2_half_q[h]    <= rank2_d[4*h+2][11:0];
      rank2_odd_re_q[h]  <= rank2_d[4*h+1][11:0];
      rank2_odd1_im_q[h] <= rank2_d[4*h+1][23:12];
      rank2_odd3_im_q[h] <= rank2_d[4*h+3][23:12];
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_rank2_view
    assign rank2_v[4*h]   = {13'd0, rank2_even_q[h]};
    assign rank2_v[4*h+1] = {rank2_odd1_im_q[h], rank2_odd_re_q[h]};
    assign rank2_v[4*h+2] = {12'd0, rank2_half_q[h]};
    assign rank2_v[4*h+3] = {rank2_odd3_im_q[h], rank2_odd_re_q[h]};
  end

  // Twiddle rank, W16^(r*kb) with kb = p[1:0] and r = p[3] + 2*p[2]
  for (genvar p = 0; p < 16; p++) begin : g_twiddle
    localparam int M = (p % 4) * (p / 8 + 2 * ((p / 4) % 2));

    // W16^4 is exactly -j. Lane 6 passes unrotated and rank 3 applies the
    // rotation inside its butterfly, which saves a negation here.
    if (M == 0 || M == 4) begin : g_pass
      assign twiddle_d[p] = rank2_v[p];
    end else begin : g_multiply
      bic_net_twiddle #(
        .M      (M),
        .INVERSE(1'b0)
      ) u_twiddle (
        .x(rank2_v[p]),
        .y(twiddle_d[p])
      );
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 4; h++) begin
      twiddle_even_q[h] <= twiddle_d[4*h][10:0];
    end
    twiddle_odd_re_q   <= twiddle_d[1][11:0];
    twiddle_lane1_im_q <= twiddle_d[1][23:12];
    twiddle_lane3_im_q <= twiddle_d[3][23:12];
    twiddle_lane2_q    <= twiddle_d[2][11:0];
    twiddle_lane6_q    <= twiddle_d[6][11:0];
  end

  for (genvar p = 0; p < 16; p++) begin : g_twiddle_view
    if (p % 4 == 0) begin : g_even
      assign twiddle_v[p] = {13'd0, twiddle_even_q[p/4]};
    end else if (p == 1) begin : g_lane1
      assign twiddle_v[p] = {twiddle_lane1_im_q, twiddle_odd_re_q};
    end else if (p == 3) begin : g_lane3
      assign twiddle_v[p] = {twiddle_lane3_im_q, twiddle_odd_re_q};
    end else if (p == 2) begin : g_lane2
      assign twiddle_v[p] = {12'd0, twiddle_lane2_q};
    end else if (p == 6) begin : g_lane6
      assign twiddle_v[p] = {12'd0, twiddle_lane6_q};
    end else begin : g_complex
      always_ff @(posedge gated_clk) begin
        twiddle_q[p] <= twiddle_d[p];
      end

      assign twiddle_v[p] = twiddle_q[p];
    end
  end

  // Rank 3, distance 4, -j on lane 6 for W16^4
  for (genvar j = 0; j < 8; j++) begin : g_rank3
    localparam int A = j % 4 + 8 * (j / 4);

    bic_net_butterfly #(
      .ROTATE(A == 2 ? -1 : 0)
    ) u_butterfly (
      .a   (twiddle_v[A]),
      .b   (twiddle_v[A+4]),
      .sum (rank3_d[A]),
      .diff(rank3_d[A+4])
    );
  end

  // Lanes 0, 4, 8 and 12 are real, and lanes 2 and 6 share the real part
  always_ff @(posedge gated_clk) begin
    rank3_lane0_q     <= rank3_d[0][10:0];
    rank3_lane8_q     <= rank3_d[8][10:0];
    rank3_lane4_q     <= rank3_d[4][11:0];
    rank3_lane12_q    <= rank3_d[12][11:0];
    rank3_lane26_re_q <= rank3_d[2][11:0];
    rank3_lane2_im_q  <= rank3_d[2][23:12];
    rank3_lane6_im_q  <= rank3_d[6][23:12];
  end

  for (genvar p = 0; p < 16; p++) begin : g_rank3_view
    if (p == 0) begin : g_lane0
      assign rank3_v[p] = {13'd0, rank3_lane0_q};
    end else if (p == 8) begin : g_lane8
      assign rank3_v[p] = {13'd0, rank3_lane8_q};
    end else if (p == 4) begin : g_lane4
      assign rank3_v[p] = {12'd0, rank3_lane4_q};
    end else if (p == 12) begin : g_lane12
      assign rank3_v[p] = {12'd0, rank3_lane12_q};
    end else if (p == 2) begin : g_lane2
      assign rank3_v[p] = {rank3_lane2_im_q, rank3_lane26_re_q};
    end else if (p == 6) begin : g_lane6
      assign rank3_v[p] = {rank3_lane6_im_q, rank3_lane26_re_q};
    end else begin : g_complex
      always_ff @(posedge gated_clk) begin
        rank3_q[p] <= rank3_d[p];
      end

      assign rank3_v[p] = rank3_q[p];
    end
  end

  // Rank 4, distance 8, -j on lanes 12 to 15
  for (genvar j = 0; j < 8; j++) begin : g_rank4
    bic_net_butterfly #(
      .ROTATE(-(j / 4))
    ) u_butterfly (
      .a   (rank3_v[j]),
      .b   (rank3_v[j+8]),
      .sum (rank4_d[j]),
      .diff(rank4_d[j+8])
    );
  end

  // Lanes 0 and 8 are real, and lanes 4 and 12 share the real part
  always_ff @(posedge gated_clk) begin
    rank4_lane0_q      <= rank4_d[0][10:0];
    rank4_lane8_q      <= rank4_d[8][11:0];
    rank4_lane412_re_q <= rank4_d[4][11:0];
    rank4_lane4_im_q   <= rank4_d[4][23:12];
    rank4_lane12_im_q  <= rank4_d[12][23:12];
  end

  // Output register toward the tiles
  always_ff @(posedge gated_clk) begin
    out_lane0_q      <= rank4_lane0_q;
    out_lane8_q      <= rank4_lane8_q;
    out_lane412_re_q <= rank4_lane412_re_q;
    out_lane4_im_q   <= rank4_lane4_im_q;
    out_lane12_im_q  <= rank4_lane12_im_q;
  end

  for (genvar p = 0; p < 16; p++) begin : g_out
    if (p == 0) begin : g_lane0
      assign out_data[24*p +: 24] = {13'd0, out_lane0_q};
    end else if (p == 8) begin : g_lane8
      assign out_data[24*p +: 24] = {12'd0, out_lane8_q};
    end else if (p == 4) begin : g_lane4
      assign out_data[24*p +: 24] = {out_lane4_im_q, out_lane412_re_q};
    end else if (p == 12) begin : g_lane12
      assign out_data[24*p +: 24] = {out_lane12_im_q, out_lane412_re_q};
    end else begin : g_complex
      always_ff @(posedge gated_clk) begin
        rank4_q[p] <= rank4_d[p];
        out_q[p]   <= rank4_q[p];
      end

      assign out_data[24*p +: 24] = out_q[p];
    end
  end

endmodule
