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

  logic [15:0][10:0] in_q;
  logic [23:0] in_v [16];

  logic [23:0] rank1_d [16];
  logic [7:0][10:0] rank1_sum_q;
  logic [7:0][11:0] rank1_diff_q;
  logic [23:0] rank1_v [16];

  logic [25:0] rank2_d   [16];
  logic [53:0] twiddle_v [16];

  logic [23:0] rank3_d [16];
  logic [15:0][23:0] rank3_q;
  logic [10:0] rank3_lane0_q;
  logic [10:0] rank3_lane8_q;
  logic [11:0] rank3_lane4_q;
  logic [11:0] rank3_lane12_q;
  logic [11:0] rank3_lane26_re_q;
  logic [11:0] rank3_lane2_im_q;
  logic [11:0] rank3_lane6_im_q;
  logic [23:0] rank3_v [16];

  logic [23:0] rank4_d [16];
  logic [15:0][23:0] rank4_q;
  logic [10:0] rank4_lane0_q;
  logic [11:0] rank4_lane8_q;
  logic [11:0] rank4_lane412_re_q;
  logic [11:0] rank4_lane4_im_q;
  logic [11:0] rank4_lane12_im_q;

  logic [15:0][23:0] out_q;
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

  // Rank 2, distance 2, -j on lanes 3, 7, 11 and 15. Lanes 5 and 7 meet
  // W16^2 and W16^6, whose parts are equal in size, so they leave this rank
  // as re - im and re + im and each twiddle part needs one constant.
  for (genvar p = 0; p < 16; p++) begin : g_rank2
    localparam int A = p % 2 + 4 * (p / 4);

    bic_net_half_butterfly #(
      .ROTATE(-(p % 2)),
      .DIFF  ((p / 2) % 2 == 1),
      .PREADD(p == 5 || p == 7)
    ) u_butterfly (
      .a(rank1_v[A]),
      .b(rank1_v[A+2]),
      .y(rank2_d[p])
    );
  end

  // Rank 2 registers and twiddle rank, group by group of four lanes. Lane
  // 4h+kb holds P[r][kb] with r = h[1] + 2*h[0] and is turned by W16^(r*kb).
  // Lanes 4h and 4h+2 are real, and lanes 4h+1 and 4h+3 share the real part.
  // The products stay in carry-save form, and rank 3 finishes their sums.
  for (genvar h = 0; h < 4; h++) begin : g_group
    localparam int R = h / 2 + 2 * (h % 2);

    logic [10:0] rank2_even_q;
    logic [11:0] rank2_half_q;
    logic [10:0] twiddle_even_q;

    always_ff @(posedge gated_clk) begin
      rank2_even_q   <= rank2_d[4*h][10:0];
      rank2_half_q   <= rank2_d[4*h+2][11:0];
      twiddle_even_q <= rank2_even_q;
    end

    assign twiddle_v[4*h] = {27'd0, 16'd0, twiddle_even_q};

    // Lane 4h+2, real; W16^4 on lane 6 is exactly -j, which rank 3 applies
    if (h < 2) begin : g_half_pass
      logic [11:0] twiddle_half_q;

      always_ff @(posedge gated_clk) begin
        twiddle_half_q <= rank2_half_q;
      end

      assign twiddle_v[4*h+2] = {27'd0, 14'd0, twiddle_half_q[11], twiddle_half_q};
    end else begin : g_half_multiply
      logic [11:0] rank2_half_copy_q;
      logic [12:0] half;
      logic [12:0] half_copy;
      logic [53:0] product;
      logic [53:0] twiddle_q;

      // copy for the imaginary product
      always_ff @(posedge gated_clk) begin
        rank2_half_copy_q <= rank2_d[4*h+2][11:0];
      end

      // W16^2 and W16^6 take re - im and re + im, both equal to re here
      assign half      = {rank2_half_q[11], rank2_half_q};
      assign half_copy = {rank2_half_copy_q[11], rank2_half_copy_q};

      bic_net_twiddle #(
        .M      (2 * R),
        .INVERSE(1'b0)
      ) u_twiddle (
        .x_real     ({half, half}),
        .x_imaginary({half_copy, half_copy}),
        .y          (product)
      );

      always_ff @(posedge gated_clk) begin
        twiddle_q <= product;
      end

      assign twiddle_v[4*h+2] = twiddle_q;
    end

    // Lanes 4h+1 and 4h+3
    if (h == 0) begin : g_odd_pass
      logic [11:0] rank2_odd_re_q;
      logic [11:0] rank2_odd1_im_q;
      logic [11:0] rank2_odd3_im_q;
      logic [11:0] twiddle_odd_re_q;
      logic [11:0] twiddle_odd1_im_q;
      logic [11:0] twiddle_odd3_im_q;

      always_ff @(posedge gated_clk) begin
        rank2_odd_re_q    <= rank2_d[1][11:0];
        rank2_odd1_im_q   <= rank2_d[1][24:13];
        rank2_odd3_im_q   <= rank2_d[3][24:13];
        twiddle_odd_re_q  <= rank2_odd_re_q;
        twiddle_odd1_im_q <= rank2_odd1_im_q;
        twiddle_odd3_im_q <= rank2_odd3_im_q;
      end

      assign twiddle_v[1] = {14'd0, twiddle_odd1_im_q[11], twiddle_odd1_im_q,
                             14'd0, twiddle_odd_re_q[11], twiddle_odd_re_q};
      assign twiddle_v[3] = {14'd0, twiddle_odd3_im_q[11], twiddle_odd3_im_q,
                             14'd0, twiddle_odd_re_q[11], twiddle_odd_re_q};
    end else if (h == 1) begin : g_odd_preadd
      for (genvar k = 1; k < 4; k += 2) begin : g_lane
        logic [12:0] difference_q;
        logic [12:0] total_q;
        logic [53:0] product;
        logic [53:0] twiddle_q;

        always_ff @(posedge gated_clk) begin
          difference_q <= rank2_d[4+k][12:0];
          total_q      <= rank2_d[4+k][25:13];
        end

        bic_net_twiddle #(
          .M      (R * k),
          .INVERSE(1'b0)
        ) u_twiddle (
          .x_real     ({total_q, difference_q}),
          .x_imaginary({total_q, difference_q}),
          .y          (product)
        );

        always_ff @(posedge gated_clk) begin
          twiddle_q <= product;
        end

        assign twiddle_v[4+k] = twiddle_q;
      end
    end else begin : g_odd_multiply
      logic [3:0][11:0] rank2_odd_re_q;
      logic [1:0][11:0] rank2_odd1_im_q;
      logic [1:0][11:0] rank2_odd3_im_q;
      logic [25:0] odd1 [2];
      logic [25:0] odd3 [2];
      logic [53:0] product1;
      logic [53:0] product3;
      logic [53:0] twiddle1_q;
      logic [53:0] twiddle3_q;

      // One copy for each product that reads a part, since every bit meets
      // three or four constant digits in each product
      always_ff @(posedge gated_clk) begin
        for (int c = 0; c < 4; c++) begin
          rank2_odd_re_q[c] <= rank2_d[4*h+1][11:0];
        end
        for (int c = 0; c < 2; c++) begin
          rank2_odd1_im_q[c] <= rank2_d[4*h+1][24:13];
          rank2_odd3_im_q[c] <= rank2_d[4*h+3][24:13];
        end
      end

      for (genvar c = 0; c < 2; c++) begin : g_copy
        assign odd1[c] = {rank2_odd1_im_q[c][11], rank2_odd1_im_q[c], rank2_odd_re_q[c][11], rank2_odd_re_q[c]};
        assign odd3[c] = {rank2_odd3_im_q[c][11], rank2_odd3_im_q[c], rank2_odd_re_q[c+2][11], rank2_odd_re_q[c+2]};
      end

      bic_net_twiddle #(
        .M      (R),
        .INVERSE(1'b0)
      ) u_twiddle1 (
        .x_real     (odd1[0]),
        .x_imaginary(odd1[1]),
        .y          (product1)
      );

      bic_net_twiddle #(
        .M      (3 * R),
        .INVERSE(1'b0)
      ) u_twiddle3 (
        .x_real     (odd3[0]),
        .x_imaginary(odd3[1]),
        .y          (product3)
      );

      always_ff @(posedge gated_clk) begin
        twiddle1_q <= product1;
        twiddle3_q <= product3;
      end

      assign twiddle_v[4*h+1] = twiddle1_q;
      assign twiddle_v[4*h+3] = twiddle3_q;
    end
  end

  // Rank 3, distance 4, -j on lane 6 for W16^4
  for (genvar j = 0; j < 8; j++) begin : g_rank3
    localparam int A = j % 4 + 8 * (j / 4);

    bic_net_carry_save_butterfly #(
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
