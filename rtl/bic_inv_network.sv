// Inverse cross-lane transform of one sideband. Every cycle we take one column
// of sixteen complex values, lane p from tile p, and run the DIF16 flow graph
// as four butterfly ranks at distance 8, 4, 2 and 1 with the constant W16
// twiddles between the second and third. The graph leaves time lane br(p) at
// position p, which is the lane tile p owns, so the outputs need no shuffle.
module bic_inv_network (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic [383:0] in_data,
  output logic [383:0] out_data
);

  logic gated_clk;
  logic [15:0][23:0] in_q;
  logic [15:0][23:0] rank1_d;
  logic [15:0][23:0] rank1_q;
  logic [25:0] rank2_d [16];
  logic [53:0] twiddle_v [16];
  logic [15:0][23:0] rank3_d;
  logic [15:0][23:0] rank3_q;
  logic [15:0][23:0] rank4_d;
  logic [15:0][23:0] rank4_q;
  logic [15:0][23:0] out_q;

  // Clock gate, held open in reset
  bic_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Input register
  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 16; p++) begin
      in_q[p] <= in_data[24*p +: 24];
    end
  end

  // Rank 1, distance 8
  for (genvar j = 0; j < 8; j++) begin : g_rank1
    bic_net_butterfly u_butterfly (
      .a   (in_q[j]),
      .b   (in_q[j+8]),
      .sum (rank1_d[j]),
      .diff(rank1_d[j+8])
    );
  end

  always_ff @(posedge gated_clk) begin
    rank1_q <= rank1_d;
  end

  // Rank 2, distance 4, +j on lanes 12 to 15. Lanes 5, 7, 10 and 14 meet
  // W16^2 or W16^6, whose parts are equal in size, so they leave this rank
  // as re - im and re + im and each twiddle part needs one constant.
  for (genvar p = 0; p < 16; p++) begin : g_rank2
    localparam int A = p % 4 + 8 * (p / 8);
    localparam int M = (p % 4) * (p / 8 + 2 * ((p / 4) % 2));

    bic_net_half_butterfly #(
      .ROTATE(p / 8),
      .DIFF  ((p / 4) % 2 == 1),
      .PREADD(M % 4 == 2)
    ) u_butterfly (
      .a(rank1_q[A]),
      .b(rank1_q[A+4]),
      .y(rank2_d[p])
    );
  end

  // Rank 2 registers and twiddle rank, W16^(s*v) with s = p[1:0] and
  // v = p[3] + 2*p[2]. The products stay in carry-save form, and rank 3
  // finishes their sums.
  for (genvar p = 0; p < 16; p++) begin : g_lane
    localparam int M = (p % 4) * (p / 8 + 2 * ((p / 4) % 2));

    // W16^4 is exactly +j. Lane 6 passes unrotated and rank 3 applies the
    // rotation inside its butterfly, which saves a negation here.
    if (M == 0 || M == 4) begin : g_pass
      logic [23:0] rank2_q;
      logic [23:0] twiddle_q;

      always_ff @(posedge gated_clk) begin
        rank2_q   <= {rank2_d[p][24:13], rank2_d[p][11:0]};
        twiddle_q <= rank2_q;
      end

      assign twiddle_v[p] = {14'd0, twiddle_q[23], twiddle_q[23:12], 14'd0, twiddle_q[11], twiddle_q[11:0]};
    end else if (M % 4 == 2) begin : g_preadd
      logic [12:0] difference_q;
      logic [12:0] total_q;
      logic [53:0] product;
      logic [53:0] twiddle_q;

      always_ff @(posedge gated_clk) begin
        difference_q <= rank2_d[p][12:0];
        total_q      <= rank2_d[p][25:13];
      end

      bic_net_twiddle #(
        .M      (M),
        .INVERSE(1'b1)
      ) u_twiddle (
        .x_real     ({total_q, difference_q}),
        .x_imaginary({total_q, difference_q}),
        .y          (product)
      );

      always_ff @(posedge gated_clk) begin
        twiddle_q <= product;
      end

      assign twiddle_v[p] = twiddle_q;
    end else begin : g_multiply
      logic [23:0] rank2_q;
      logic [23:0] rank2_copy_q;
      logic [53:0] product;
      logic [53:0] twiddle_q;

      // copy for the imaginary product, which reads both parts too
      always_ff @(posedge gated_clk) begin
        rank2_q      <= {rank2_d[p][24:13], rank2_d[p][11:0]};
        rank2_copy_q <= {rank2_d[p][24:13], rank2_d[p][11:0]};
      end

      bic_net_twiddle #(
        .M      (M),
        .INVERSE(1'b1)
      ) u_twiddle (
        .x_real     ({rank2_q[23], rank2_q[23:12], rank2_q[11], rank2_q[11:0]}),
        .x_imaginary({rank2_copy_q[23], rank2_copy_q[23:12], rank2_copy_q[11], rank2_copy_q[11:0]}),
        .y          (product)
      );

      always_ff @(posedge gated_clk) begin
        twiddle_q <= product;
      end

      assign twiddle_v[p] = twiddle_q;
    end
  end

  // Rank 3, distance 2, +j on lane 6 for W16^4
  for (genvar j = 0; j < 8; j++) begin : g_rank3
    localparam int A = j % 2 + 4 * (j / 2);

    bic_net_carry_save_butterfly #(
      .ROTATE(A == 4 ? 1 : 0)
    ) u_butterfly (
      .a   (twiddle_v[A]),
      .b   (twiddle_v[A+2]),
      .sum (rank3_d[A]),
      .diff(rank3_d[A+2])
    );
  end

  always_ff @(posedge gated_clk) begin
    rank3_q <= rank3_d;
  end

  // Rank 4, distance 1, +j on lanes 3, 7, 11 and 15
  for (genvar j = 0; j < 8; j++) begin : g_rank4
    bic_net_butterfly #(
      .ROTATE(j % 2)
    ) u_butterfly (
      .a   (rank3_q[2*j]),
      .b   (rank3_q[2*j+1]),
      .sum (rank4_d[2*j]),
      .diff(rank4_d[2*j+1])
    );
  end

  always_ff @(posedge gated_clk) begin
    rank4_q <= rank4_d;
  end

  // Output register toward the tiles
  always_ff @(posedge gated_clk) begin
    out_q <= rank4_q;
  end

  for (genvar p = 0; p < 16; p++) begin : g_out
    assign out_data[24*p +: 24] = out_q[p];
  end

endmodule
