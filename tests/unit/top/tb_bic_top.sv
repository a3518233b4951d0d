// A few pairs through bic_top with the real tiles and networks, against the model's beats
`timescale 1ps / 1ps

module tb_bic_top;

  localparam int CLK_HALF = 340;
  localparam int PCLK_HALF = 5000;
  localparam int MAX_BEATS = 14 * 64;
  localparam int TIMEOUT_CYCLES = 200000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_first = 1'b0;
  logic [383:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_first;
  logic [447:0] out_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [12:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  bic_top u_dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  logic [384:0] inputs [MAX_BEATS];
  logic [448:0] expected [MAX_BEATS];
  logic [255:0] taps [64];
  logic [31:0]  settings [3];
  int           pairs;
  int           beats;
  int           sent = 0;
  int           received = 0;
  int           mismatches = 0;
  int           failures = 0;
  logic         start = 1'b0;
  string        folder;
  longint       cycle = 0;
  longint       first_out [64];

  // APB transfers
  task automatic apb_access(input logic write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // input beats, back to back
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      sent <= sent + 1;
    end
  end

  always_comb begin
    in_valid = (sent < beats) && start;
    in_first = inputs[sent][384];
    in_data = inputs[sent][383:0];
  end

  // output beats against the model
  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if ({out_first, out_data} !== expected[received]) begin
        if (mismatches < 10) begin
          $display("beat %0d of pair %0d differs: got first %0b %h", received % 14, received / 14, out_first, out_data);
          $display("                       expected first %0b %h", expected[received][448], expected[received][447:0]);
        end
        mismatches <= mismatches + 1;
      end
      if (out_first) begin
        first_out[received / 14] <= cycle;
      end
      received <= received + 1;
    end
  end

  logic [31:0] read_data;
  logic        error;
  longint      span;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/top";
    end
    $readmemh({folder, "/input.hex"}, inputs);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/taps.hex"}, taps);
    $readmemh({folder, "/settings.hex"}, settings);
    pairs = settings[0];
    beats = 14 * pairs;

    // tap bank 0 loaded straight into the macros
    for (int a = 0; a < 16; a++) begin
      u_dut.u_memories.g_side[0].g_half[0].u_tap.u_macro.memory[a] = taps[a];
      u_dut.u_memories.g_side[0].g_half[1].u_tap.u_macro.memory[a] = taps[16 + a];
      u_dut.u_memories.g_side[1].g_half[0].u_tap.u_macro.memory[a] = taps[32 + a];
      u_dut.u_memories.g_side[1].g_half[1].u_tap.u_macro.memory[a] = taps[48 + a];
    end

    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_access(1'b1, 13'h000, settings[1], read_data, error);
    apb_access(1'b1, 13'h004, settings[2], read_data, error);

    // clk-side accesses wait for STATUS[0]
    do begin
      apb_access(1'b0, 13'h00C, 32'h0, read_data, error);
    end while (read_data[0] !== 1'b1);

    // a tap write to the idle bank and its read-back (bank 1, sideband r, G, subcarrier 37)
    apb_access(1'b1, 13'h1000 + 13'(4 * 10'h3A5), 32'h00ABC123, read_data, error);
    if (error) begin
      $display("FAIL tap write to bank 1 refused");
      failures++;
    end
    apb_access(1'b0, 13'h1000 + 13'(4 * 10'h3A5), 32'h0, read_data, error);
    if (error || read_data[23:0] != 24'hABC123) begin
      $display("FAIL tap read-back gave %h, error %0b", read_data, error);
      failures++;
    end
    apb_access(1'b1, 13'h1000 + 13'(4 * 10'h025), 32'h0, read_data, error);
    if (!error) begin
      $display("FAIL tap write to the selected bank was accepted");
      failures++;
    end
    start = 1'b1;

    fork
      begin
        wait (received == beats);
      end
      begin
        repeat (TIMEOUT_CYCLES) @(posedge clk);
        $display("FAIL timeout with %0d of %0d beats received", received, beats);
        failures++;
      end
    join_any

    apb_access(1'b0, 13'h014, 32'h0, read_data, error);
    $display("LATENCY register %0d, error %0b", read_data[7:0], error);
    span = first_out[pairs - 1] - first_out[pairs - 1 - 4];
    $display("FIGURE cycles_per_pair %0.1f", real'(span) / 4.0);
    $display("FIGURE pass_latency_cycles %0d", u_dut.pass_latency);
    $display("%0d passed, %0d failed", received - mismatches + 3 - failures, mismatches + failures);
    if (failures != 0 || mismatches != 0 || received != beats) begin
      $error("top bench failed");
    end
    $finish;
  end

endmodule
