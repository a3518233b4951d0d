// Either cross-lane network against the model's columns, one column every cycle
module tb_bic_network #(
  parameter bit FORWARD = 1'b0
);

  localparam string NAME   = FORWARD ? "fwd" : "inv";
  localparam int IN_WIDTH  = FORWARD ? 192 : 384;
  localparam int OUT_WIDTH = 384;
  localparam int LATENCY   = bic_pkg::NET_LAT;
  localparam int DEPTH     = 16384;
  localparam int RESET_CYCLES = 12;
  localparam int GAP_CYCLES   = 5;
  localparam int REPORT_LIMIT = 10;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 scan_en;
  logic                 active;
  logic [IN_WIDTH-1:0]  in_data;
  logic [OUT_WIDTH-1:0] out_data;

  logic [OUT_WIDTH+IN_WIDTH-1:0] vectors [DEPTH];
  logic [31:0]                   count_word [1];
  string                         vector_file;
  string                         count_file;
  int                            count;
  int                            feeding = -1;
  int                            stage [LATENCY];
  int                            checked;
  int                            failed;

  if (FORWARD) begin : g_forward
    bic_fwd_network u_dut (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .active  (active),
      .in_data (in_data),
      .out_data(out_data)
    );
  end else begin : g_inverse
    bic_inv_network u_dut (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .active  (active),
      .in_data (in_data),
      .out_data(out_data)
    );
  end

  always #5 clk = ~clk;

  // Model of the pipeline: which column each rank holds
  always @(posedge clk) begin
    if (active | ~rst_n) begin
      for (int i = LATENCY - 1; i > 0; i--) begin
        stage[i] = stage[i-1];
      end
      stage[0] = feeding;
    end
  end

  task automatic check_output();
    logic [OUT_WIDTH-1:0] expected;

    if (stage[LATENCY-1] < 0) begin
      return;
    end
    expected = vectors[stage[LATENCY-1]][OUT_WIDTH+IN_WIDTH-1:IN_WIDTH];
    checked++;
    if (out_data !== expected) begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        for (int p = 0; p < 16; p++) begin
          if (out_data[24*p +: 24] !== expected[24*p +: 24]) begin
            $error("column %0d lane %0d: got %h, expected %h", stage[LATENCY-1], p,
                   out_data[24*p +: 24], expected[24*p +: 24]);
          end
        end
      end
    end
  endtask

  task automatic drive_noise();
    for (int i = 0; i < IN_WIDTH; i += 32) begin
      in_data[i +: 32] = $urandom();
    end
    feeding = -1;
  endtask

  initial begin
    int next;
    int cycle;
    int gap_start;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = {"build/net/", NAME, "_vectors.hex"};
    end
    if (!$value$plusargs("count=%s", count_file)) begin
      count_file = {"build/net/", NAME, "_count.hex"};
    end
    $readmemh(count_file, count_word);
    count = int'(count_word[0]);
    if (count < 1 || count > DEPTH) begin
      $fatal(1, "bad column count %0d in %s", count, count_file);
    end
    $readmemh(vector_file, vectors, 0, count - 1);

    for (int i = 0; i < LATENCY; i++) begin
      stage[i] = -1;
    end
    rst_n   = 1'b0;
    scan_en = 1'b0;
    active  = 1'b0;
    next    = 0;
    checked = 0;
    failed  = 0;
    gap_start = RESET_CYCLES + count / 2;

    // The first columns enter in reset with active low, so they pass only
    // if reset holds the clock gate open. A gap with active low follows in
    // the middle, where the outputs must hold and noise must not enter.
    for (cycle = 0; next < count || stage[LATENCY-1] >= 0 || cycle < RESET_CYCLES + LATENCY; cycle++) begin
      @(negedge clk);
      check_output();
      rst_n  = cycle >= RESET_CYCLES;
      active = rst_n && !(cycle >= gap_start && cycle < gap_start + GAP_CYCLES);
      if (rst_n && !active) begin
        drive_noise();
      end else if (next < count) begin
        in_data = vectors[next][IN_WIDTH-1:0];
        feeding = next;
        next++;
      end else begin
        drive_noise();
      end
    end

    if (checked != count + GAP_CYCLES) begin
      $error("checked %0d outputs, expected %0d", checked, count + GAP_CYCLES);
    end
    $display("%s network: %0d passed, %0d failed", NAME, checked - failed, failed);
    if (failed > 0) begin
      $error("%0d of %0d outputs differ from the model", failed, checked);
    end
    $finish;
  end

endmodule
