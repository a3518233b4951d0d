// Self-checking top-level testbench of bic_top; one scenario per +test=NAME
`timescale 1ns / 1ps

module bic_top_tb;

  localparam int BEATS = 14;
  localparam int MAX_PAIRS = 20;
  localparam int MAX_VARIANTS = 4;
  localparam int TAP_WORDS = 1024;
  localparam int SUBCARRIERS = 112;
  localparam int MAX_EPOCHS = 64;

  // Minimum reset lengths in cycles of each reset's own clock
  localparam int RESET_CLK_CYCLES = 7;
  localparam int RESET_PCLK_CYCLES = 3;

  // Crossing window of a configuration write, from its last APB cycle
  localparam int CROSSING_PCLK_CYCLES = 9;
  localparam int CROSSING_CLK_CYCLES = 5;

  // STATUS[0] rises by this pclk edge after the later reset pin
  localparam int STATUS_PCLK_EDGES = 10;

  // The strip's schedule repeats every 128 cycles, and a pair's last decision write in its third
  // pass comes 16 + 2 * 128 + 99 cycles after its take
  localparam int PERIOD = 128;
  localparam int TAKE_TO_LAST_WRITE = 371;

  localparam real PCLK_SPECIFIED_NS = 10.0;
  localparam real PCLK_FAST_NS = 2.04;
  localparam real PCLK_LOAD_NS = 0.72;

  // Register map
  localparam logic [12:0] LEAK = 13'h000;
  localparam logic [12:0] SHIFT = 13'h004;
  localparam logic [12:0] BANK = 13'h008;
  localparam logic [12:0] STATUS = 13'h00C;
  localparam logic [12:0] BUSY = 13'h010;
  localparam logic [12:0] LATENCY = 13'h014;
  localparam logic [12:0] TAP = 13'h1000;

  localparam logic [31:0] LEAK_RESET = 32'd0;
  localparam logic [31:0] SHIFT_RESET = 32'd8;
  localparam logic [31:0] BANK_RESET = 32'd0;

  // Variants of the realistic set
  localparam int PROGRAMMED = 0;
  localparam int NEW_LEAK = 1;
  localparam int NEW_BANK = 2;
  localparam int RESET_VALUES = 3;

  // Ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;
  logic in_valid;
  logic in_ready;
  logic in_first;
  logic [383:0] in_data;
  logic out_valid;
  logic out_ready;
  logic out_first;
  logic [447:0] out_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [12:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  bic_top dut (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_first   (in_first),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_first  (out_first),
    .out_data   (out_data),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Vectors
  string test_name;
  logic [31:0] shape [2];
  logic [23:0] taps [TAP_WORDS];
  logic [16:0] variants [MAX_VARIANTS];
  logic [383:0] in_beats [MAX_PAIRS * BEATS];
  logic [447:0] out_beats [MAX_VARIANTS * MAX_PAIRS * BEATS];
  int pair_count;
  int variant_count;

  // Clocks
  real clk_period_ns;
  real pclk_offset_ns;
  longint cycle;

  function automatic real period_from_plusargs();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.680;
    end
    return period;
  endfunction

  initial begin
    clk = 1'b0;
    clk_period_ns = period_from_plusargs();
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Loading a tap bank over a 10 ns pclk takes 46,000 clk cycles, far over the time budget of the
  // runs. Every run but idle therefore runs pclk at three clk periods, and loads its tap banks faster
  // still (program_bank), unless +pclk_ns says otherwise. The crossing then sees the same order of
  // events, only closer together.
  real pclk_period_ns;
  bit pclk_forced;

  function automatic real pclk_from_plusargs();
    real period;
    string name;
    if (!$value$plusargs("pclk_ns=%f", period)) begin
      period = PCLK_FAST_NS;
      if ($value$plusargs("test=%s", name) && name == "idle") begin
        period = PCLK_SPECIFIED_NS;
      end
    end
    return period;
  endfunction

  // Start pclk on an odd picosecond so that its edges never meet those of clk
  initial begin
    pclk = 1'b0;
    pclk_forced = $test$plusargs("pclk_ns=");
    pclk_period_ns = pclk_from_plusargs();
    pclk_offset_ns = 1.001 + 0.002 * $urandom_range(0, 2000);
    #(pclk_offset_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // The tap-loading runs can move pclk to the specified period once the banks are loaded
  task automatic set_pclk_period(input real period_ns);
    @(posedge pclk);
    pclk_period_ns = period_ns;
    @(posedge pclk);
    @(posedge pclk);
  endtask

  longint pclk_edges;

  initial begin
    pclk_edges = 0;
  end

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Failure and pass

  bit verbose;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%s, %0t)", message, test_name, $time);
    $fatal(1, "%s", message);
  endtask

  task automatic finish_pass();
    $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  real watchdog_ns;

  initial begin
    watchdog_ns = 60000.0;
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  // Reset state seen by the checkers
  bit clk_reset_pin;
  longint reset_count;
  realtime reset_start_time;
  realtime release_time;
  realtime presetn_release_time;
  bit cut_input_pair;
  bit ports_checked;
  longint rst_n_low_cycles;
  longint presetn_low_clk_cycles;

  initial begin
    clk_reset_pin = 1'b1;
    reset_count = 0;
    reset_start_time = 0.0;
    release_time = 0.0;
    presetn_release_time = 0.0;
    cut_input_pair = 1'b0;
    ports_checked = 1'b0;
    rst_n_low_cycles = 0;
    presetn_low_clk_cycles = 0;
  end

  always @(posedge clk) begin
    rst_n_low_cycles <= rst_n ? 0 : rst_n_low_cycles + 1;
    presetn_low_clk_cycles <= presetn ? 0 : presetn_low_clk_cycles + 1;
  end

  // The stream ports are judged from the last cycle of a minimum-length rst_n on; before that the
  // reset may not yet have reached the output register
  bit clk_reset_acted;
  bit stream_judged;

  initial begin
    clk_reset_acted = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_acted <= rst_n_low_cycles + 1 >= longint'(RESET_CLK_CYCLES);
    end
  end

  assign stream_judged = rst_n ? clk_reset_acted : rst_n_low_cycles + 1 >= longint'(RESET_CLK_CYCLES);

  // APB and pclk state where rst_n falls, for the short-pulse checks
  bit access_waiting_at_reset;
  longint pclk_edges_at_reset;
  longint pulse_pclk_edges;
  bit cut_write_answered [int];

  initial begin
    access_waiting_at_reset = 1'b0;
    pclk_edges_at_reset = 0;
    pulse_pclk_edges = 0;
  end

  always @(negedge rst_n) begin
    access_waiting_at_reset = apb_psel && apb_penable && apb_pready !== 1'b1;
    pclk_edges_at_reset = pclk_edges;
  end

  always @(posedge rst_n) begin
    pulse_pclk_edges = pclk_edges - pclk_edges_at_reset;
  end

  // The schedule's period starts a fixed number of clk cycles after rst_n rises
  longint rst_n_rise_cycle;

  initial begin
    rst_n_rise_cycle = 0;
  end

  always @(posedge rst_n) begin
    rst_n_rise_cycle = cycle;
  end

  // Input source
  typedef struct packed {
    logic [383:0] data;
    logic first;
    logic [7:0] pair;
  } source_beat_t;

  localparam logic [7:0] NO_PAIR = 8'hFF;

  source_beat_t source_queue [$];
  int source_gap_percent;
  longint accepted_beats;
  longint dropped_beats;

  initial begin
    source_gap_percent = 0;
    accepted_beats = 0;
    dropped_beats = 0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
  end

  task automatic queue_pair(input int pair, input int beats);
    source_beat_t item;
    for (int b = 0; b < beats; b++) begin
      item.data = in_beats[pair * BEATS + b];
      item.first = (b == 0);
      item.pair = 8'(pair);
      source_queue.push_back(item);
    end
  endtask

  task automatic queue_noise(input int beats);
    source_beat_t item;
    for (int b = 0; b < beats; b++) begin
      for (int word = 0; word < 12; word++) begin
        item.data[32 * word +: 32] = $urandom;
      end
      item.first = 1'b0;
      item.pair = NO_PAIR;
      source_queue.push_back(item);
    end
  endtask

  // Expected pairs, in input order; epochs bound the configurations a pair may use
  int expect_pair [$];
  int expect_min_epoch [$];
  int expect_max_epoch [$];

  int epoch_variant [MAX_EPOCHS];
  int epoch_low;
  int epoch_high;

  bit assembling;
  int assembly_pair;
  int assembly_beats;
  int assembly_min_epoch;
  int pairs_accepted;
  longint pair_accepted_cycle;
  int partial_pairs;

  initial begin
    epoch_low = 0;
    epoch_high = 0;
    for (int e = 0; e < MAX_EPOCHS; e++) begin
      epoch_variant[e] = 0;
    end
    assembling = 1'b0;
    assembly_pair = 0;
    assembly_beats = 0;
    assembly_min_epoch = 0;
    pairs_accepted = 0;
    pair_accepted_cycle = 0;
    partial_pairs = 0;
  end

  // A new value can reach every pair whose output has not begun
  task automatic configuration_change(input int variant);
    if (epoch_high + 1 >= MAX_EPOCHS) begin
      fail("too many configuration changes in one run");
    end
    epoch_high = epoch_high + 1;
    epoch_variant[epoch_high] = variant;
    foreach (expect_max_epoch[i]) begin
      expect_max_epoch[i] = epoch_high;
    end
  endtask

  task automatic configuration_settled();
    epoch_low = epoch_high;
  endtask

  function automatic void take_input_beat(source_beat_t item);
    accepted_beats = accepted_beats + 1;
    if (clk_reset_pin) begin
      dropped_beats = dropped_beats + 1;
      return;
    end
    if (item.first) begin
      if (assembling) begin
        partial_pairs = partial_pairs + 1;
      end
      assembling = 1'b1;
      assembly_pair = int'(item.pair);
      assembly_beats = 1;
      assembly_min_epoch = epoch_low;
    end else if (assembling) begin
      assembly_beats = assembly_beats + 1;
    end else begin
      dropped_beats = dropped_beats + 1;
    end
    if (assembling && assembly_beats == BEATS) begin
      expect_pair.push_back(assembly_pair);
      expect_min_epoch.push_back(assembly_min_epoch);
      expect_max_epoch.push_back(epoch_high);
      pairs_accepted = pairs_accepted + 1;
      pair_accepted_cycle = cycle;
      assembling = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      take_input_beat(source_queue.pop_front());
    end
    if (!in_valid || in_ready) begin
      if (source_queue.size() != 0
          && (source_gap_percent == 0 || $urandom_range(0, 99) >= source_gap_percent)) begin
        in_valid <= 1'b1;
        in_data <= source_queue[0].data;
        in_first <= source_queue[0].first;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // Output sink. With cut_beats set, out_ready falls once that many beats of the pair after
  // cut_skip_pairs whole ones have left, and the pair's next beat waits.
  int sink_ready_percent;
  int cut_beats;
  int cut_skip_pairs;
  int sink_pairs;
  int sink_pair_beats;

  initial begin
    sink_ready_percent = 100;
    cut_beats = -1;
    cut_skip_pairs = 0;
    sink_pairs = 0;
    sink_pair_beats = 0;
    out_ready = 1'b0;
  end

  task automatic arm_output_cut(input int skip_pairs, input int beats);
    sink_pairs = 0;
    sink_pair_beats = 0;
    cut_skip_pairs = skip_pairs;
    cut_beats = beats;
  endtask

  always @(posedge clk) begin
    bit hold;
    if (out_valid && out_ready && stream_judged && !clk_reset_pin) begin
      if (out_first) begin
        sink_pairs = sink_pairs + 1;
        sink_pair_beats = 1;
      end else begin
        sink_pair_beats = sink_pair_beats + 1;
      end
    end
    hold = cut_beats >= 0 && sink_pairs == cut_skip_pairs + 1 && sink_pair_beats >= cut_beats;
    out_ready <= !hold && ((sink_ready_percent >= 100)
                           || (sink_ready_percent > 0 && $urandom_range(0, 99) < sink_ready_percent));
  end

  // Output checker
  bit output_active;
  int output_beat;
  int output_pair;
  int output_min_epoch;
  int output_max_epoch;
  bit [MAX_VARIANTS-1:0] output_match;
  int mismatch_beat [MAX_VARIANTS];
  logic [447:0] mismatch_data [MAX_VARIANTS];
  int pairs_done;
  int last_epoch;
  longint done_first_cycle [$];
  int done_variant [$];
  int done_pair [$];
  int max_in_flight;

  initial begin
    output_active = 1'b0;
    output_beat = 0;
    output_pair = 0;
    output_min_epoch = 0;
    output_max_epoch = 0;
    output_match = '0;
    pairs_done = 0;
    last_epoch = 0;
    max_in_flight = 0;
    for (int v = 0; v < MAX_VARIANTS; v++) begin
      mismatch_beat[v] = -1;
      mismatch_data[v] = '0;
    end
  end

  function automatic logic [447:0] expected_beat(int variant, int pair, int beat);
    return out_beats[(variant * pair_count + pair) * BEATS + beat];
  endfunction

  function automatic string complex_text(logic [23:0] value);
    int re;
    int im;
    re = int'($signed(value[11:0]));
    im = int'($signed(value[23:12]));
    return $sformatf("%0d%s%0dj", re, (im < 0) ? "-" : "+", (im < 0) ? -im : im);
  endfunction

  task automatic report_mismatch(int variant);
    int beat;
    logic [447:0] want;
    logic [447:0] got;
    beat = mismatch_beat[variant];
    want = expected_beat(variant, output_pair, beat);
    got = mismatch_data[variant];
    $display("  variant %0d: first difference in beat %0d of pair %0d", variant, beat, output_pair);
    $display("    expected %h", want);
    $display("    received %h", got);
    for (int i = 0; i < 8; i++) begin
      for (int side = 0; side < 2; side++) begin
        logic [23:0] want_z;
        logic [23:0] got_z;
        logic [3:0] want_d;
        logic [3:0] got_d;
        want_z = want[192 * side + 24 * i +: 24];
        got_z = got[192 * side + 24 * i +: 24];
        want_d = want[384 + 32 * side + 4 * i +: 4];
        got_d = got[384 + 32 * side + 4 * i +: 4];
        if (want_z !== got_z || want_d !== got_d) begin
          $display("    subcarrier %0d %s: Z %s decision %b, expected %s decision %b",
                   8 * beat + i, (side != 0) ? "r" : "l", complex_text(got_z), got_d,
                   complex_text(want_z), want_d);
        end
      end
    end
  endtask

  task automatic finish_output_pair();
    int chosen;
    int start;
    chosen = -1;
    start = (last_epoch > output_min_epoch) ? last_epoch : output_min_epoch;
    for (int e = start; e <= output_max_epoch && chosen < 0; e++) begin
      if (output_match[epoch_variant[e]]) begin
        chosen = e;
      end
    end
    if (chosen < 0) begin
      $display("Output pair %0d (input pair %0d) matches no allowed configuration (epochs %0d to %0d)",
               pairs_done, output_pair, start, output_max_epoch);
      for (int e = start; e <= output_max_epoch; e++) begin
        report_mismatch(epoch_variant[e]);
      end
      for (int v = 0; v < variant_count; v++) begin
        if (output_match[v]) begin
          $display("  the pair matches variant %0d, which no allowed epoch holds", v);
        end
      end
      fail($sformatf("output pair %0d differs from the model", pairs_done));
    end
    last_epoch = chosen;
    if (verbose) begin
      $display("%0t: pair %0d out (input pair %0d), configuration %0d, epochs %0d to %0d",
               $time, pairs_done, output_pair, epoch_variant[chosen], output_min_epoch, output_max_epoch);
    end
    done_variant.push_back(epoch_variant[chosen]);
    done_pair.push_back(output_pair);
    pairs_done = pairs_done + 1;
    output_active = 1'b0;
  endtask

  task automatic take_output_beat();
    if (out_first) begin
      if (output_active) begin
        fail($sformatf("out_first on beat %0d of a pair", output_beat));
      end
      if (expect_pair.size() == 0) begin
        fail("an output pair that no input pair accounts for");
      end
      output_pair = expect_pair.pop_front();
      output_min_epoch = expect_min_epoch.pop_front();
      output_max_epoch = expect_max_epoch.pop_front();
      output_active = 1'b1;
      output_beat = 0;
      output_match = '1;
      for (int v = 0; v < MAX_VARIANTS; v++) begin
        mismatch_beat[v] = -1;
      end
      done_first_cycle.push_back(cycle);
    end else if (!output_active) begin
      fail("an output beat without out_first outside a pair");
    end
    for (int v = 0; v < variant_count; v++) begin
      if (output_match[v] && out_data !== expected_beat(v, output_pair, output_beat)) begin
        output_match[v] = 1'b0;
        mismatch_beat[v] = output_beat;
        mismatch_data[v] = out_data;
      end
    end
    output_beat = output_beat + 1;
    if (output_beat == BEATS) begin
      finish_output_pair();
    end
  endtask

  always @(posedge clk) begin
    int in_flight;
    if (out_valid && out_ready && stream_judged && !clk_reset_pin) begin
      take_output_beat();
    end
    in_flight = pairs_accepted - pairs_done;
    if (in_flight > max_in_flight) begin
      max_in_flight = in_flight;
    end
  end

  // Handshake and reset rules
  logic held_valid;
  logic held_first;
  logic [447:0] held_data;

  initial begin
    held_valid = 1'b0;
    held_first = 1'b0;
    held_data = '0;
  end

  always @(posedge clk) begin
    if (ports_checked && rst_n && !clk_reset_pin) begin
      if ($isunknown({in_ready, out_valid})) begin
        fail("in_ready or out_valid unknown after reset");
      end
      if (out_valid && $isunknown(out_first)) begin
        fail("out_first unknown while out_valid");
      end
      if (held_valid && (!out_valid || out_first !== held_first || out_data !== held_data)) begin
        fail("output beat changed while out_valid was high and out_ready low");
      end
    end
    held_valid <= out_valid && !out_ready && rst_n;
    held_first <= out_first;
    held_data <= out_data;
  end

  // From the last cycle of a minimum-length reset on, neither stream port may move. The bundle's
  // request rises six pclk edges after the later pin at the earliest, so input waits at least that long.
  always @(posedge clk) begin
    if (ports_checked && rst_n && presetn && $realtime < release_time + 5.0 * pclk_period_ns
        && in_ready !== 1'b0) begin
      fail("in_ready high before the configuration could have crossed after a reset");
    end
    if (!rst_n && rst_n_low_cycles + 1 >= longint'(RESET_CLK_CYCLES)) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail("in_ready or out_valid high late in a clk-domain reset");
      end
    end
    // presetn clears the clk half at once, and in_ready follows within a few cycles
    if (!presetn && presetn_low_clk_cycles >= 4) begin
      if (in_ready !== 1'b0) begin
        fail("in_ready high while presetn is asserted");
      end
    end
  end

  always @(posedge pclk) begin
    if (ports_checked && presetn && apb_psel && apb_penable) begin
      if ($isunknown(apb_pready) || (apb_pready && $isunknown(apb_pslverr))) begin
        fail("apb_pready or apb_pslverr unknown in an access cycle");
      end
    end
  end

  // APB master
  bit apb_aborted;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_aborted = 1'b0;
  end

  // With start_now the setup phase begins at once instead of at the next pclk edge. An access
  // called in the edge where the last one ended follows it without an idle cycle.
  realtime apb_end_time;
  int apb_setups;

  initial begin
    apb_end_time = -1.0;
    apb_setups = 0;
  end

  // Accesses that the pclk half answers or refuses at decode take no wait states
  function automatic bit decoded_in_pclk(input bit write, input logic [12:0] address);
    logic [12:0] word;
    word = address & ~13'h3;
    if (word == BUSY || word == LATENCY) begin
      return write;
    end
    if (word >= TAP) begin
      return word[8:2] >= 7'(SUBCARRIERS);
    end
    return 1'b1;
  endfunction

  // A setup edge that meets the pclk half still in reset costs one or two wait states
  task automatic check_wait_states(input bit write, input logic [12:0] address, input int waits,
                                   input realtime setup_time);
    int limit;
    int late;
    logic [12:0] word;
    word = address & ~13'h3;
    late = (setup_time < presetn_release_time + 3.0 * pclk_period_ns) ? 2 : 0;
    if (decoded_in_pclk(write, address)) begin
      limit = late;
    end else if (word == BUSY || word == LATENCY) begin
      // a bundle in flight and one queued behind it add up to 14
      limit = 6 + int'($ceil(6.0 * clk_period_ns / pclk_period_ns)) + 14 + late;
    end else begin
      return;
    end
    if (waits > limit) begin
      fail($sformatf("access to 0x%h took %0d wait states, at most %0d allowed", address, waits, limit));
    end
  endtask

  task automatic apb_access(input bit write, input logic [12:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error,
                            input bit start_now = 1'b0);
    int waits;
    longint resets_at_start;
    realtime setup_time;
    resets_at_start = reset_count;
    if (!start_now && $realtime != apb_end_time) begin
      @(posedge pclk);
    end
    apb_aborted = 1'b0;
    apb_setups = apb_setups + 1;
    setup_time = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits = waits + 1;
      if (waits > 500) begin
        fail($sformatf("APB access to 0x%h never ended", address));
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_end_time = $realtime;
    if (!apb_aborted && reset_count == resets_at_start) begin
      check_wait_states(write, address, waits, setup_time);
    end
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (!apb_aborted && error !== expect_error) begin
      fail($sformatf("write of 0x%h to 0x%h: pslverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read_check(input logic [12:0] address, input logic [31:0] expected,
                                input logic expect_error = 1'b0);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== expect_error) begin
      fail($sformatf("read of 0x%h: pslverr %b, expected %b", address, error, expect_error));
    end
    if (!error && data !== expected) begin
      fail($sformatf("read of 0x%h gave 0x%h, expected 0x%h", address, data, expected));
    end
  endtask

  task automatic apb_read(input logic [12:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%h ended with pslverr", address));
    end
  endtask

  function automatic logic [12:0] tap_address(int index);
    return TAP + 13'(4 * index);
  endfunction

  function automatic int tap_index(int side, int bank, int kind, int subcarrier);
    return (side << 9) | (bank << 8) | (kind << 7) | subcarrier;
  endfunction

  // Configuration
  function automatic logic [31:0] variant_leak(int variant);
    return {20'd0, variants[variant][11:0]};
  endfunction

  function automatic logic [31:0] variant_shift(int variant);
    return {28'd0, variants[variant][15:12]};
  endfunction

  function automatic logic [31:0] variant_bank(int variant);
    return {31'd0, variants[variant][16]};
  endfunction

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_crossing();
    wait_pclk(CROSSING_PCLK_CYCLES);
    wait_clk(CROSSING_CLK_CYCLES + 1);
  endtask

  // A tap access that presetn left running in the sequencer may delay the bundle a little
  task automatic wait_status_ready();
    logic [31:0] status;
    realtime limit;
    limit = release_time + (STATUS_PCLK_EDGES + 3) * pclk_period_ns + 40 * clk_period_ns;
    for (int i = 0; i < 200; i++) begin
      apb_read(STATUS, status);
      if (status === 32'd1) begin
        if ($realtime > limit) begin
          fail($sformatf("STATUS[0] rose %0.1f ns after the reset pins", $realtime - release_time));
        end
        return;
      end
      if (status !== 32'd0) begin
        fail($sformatf("STATUS read 0x%h", status));
      end
    end
    fail("STATUS never showed the datapath ready");
  endtask

  // The selected bank is busy, so a bank is loaded while the other one is selected.
  // Loading is the longest part of most runs and judges only that each write is taken. It runs pclk
  // just slower than clk, which takes a bank from about 9.4 us to 6.5 us; a faster pclk saves
  // simulated time but no run time, because each word still waits about 18 cycles in the clk half.
  // The run's own pclk comes back before anything else happens.
  task automatic program_bank(input int bank);
    real run_period_ns;
    run_period_ns = pclk_period_ns;
    if (!pclk_forced) begin
      set_pclk_period(PCLK_LOAD_NS);
    end
    for (int side = 0; side < 2; side++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int s = 0; s < SUBCARRIERS; s++) begin
          int index;
          index = tap_index(side, bank, kind, s);
          apb_write(tap_address(index), {8'd0, taps[index]});
        end
      end
    end
    if (!pclk_forced) begin
      set_pclk_period(run_period_ns);
    end
  endtask

  task automatic program_variant(input int variant);
    apb_write(LEAK, variant_leak(variant));
    apb_write(SHIFT, variant_shift(variant));
    apb_write(BANK, variant_bank(variant));
    apb_read_check(LEAK, variant_leak(variant));
    apb_read_check(SHIFT, variant_shift(variant));
    apb_read_check(BANK, variant_bank(variant));
    wait_crossing();
  endtask

  task automatic load_case_set(input string name);
    $readmemh({"tests/cases/", name, "_shape.hex"}, shape);
    $readmemh({"tests/cases/", name, "_taps.hex"}, taps);
    $readmemh({"tests/cases/", name, "_variants.hex"}, variants);
    $readmemh({"tests/cases/", name, "_in.hex"}, in_beats);
    $readmemh({"tests/cases/", name, "_out.hex"}, out_beats);
    pair_count = int'(shape[0]);
    variant_count = int'(shape[1]);
    if (pair_count < 1 || pair_count > MAX_PAIRS || variant_count < 1 || variant_count > MAX_VARIANTS) begin
      fail($sformatf("vector set %s has %0d pairs and %0d variants", name, pair_count, variant_count));
    end
  endtask

  // Resets

  // Every pair in the block is lost
  task automatic clear_after_clk_reset();
    expect_pair.delete();
    expect_min_epoch.delete();
    expect_max_epoch.delete();
    output_active = 1'b0;
    assembling = 1'b0;
    clk_reset_pin = 1'b0;
  endtask

  // Power-on: both resets at their minimum length from whatever state the flops start in
  // The design's assertions are off until rst_n has been low for its minimum length, because before that
  // they would sample a random power-up state, in which a local reset can read as released.
  task automatic power_on();
    reset_count = reset_count + 1;
    $assertoff;
    fork
      begin
        #(RESET_CLK_CYCLES * clk_period_ns);
        $asserton;
        rst_n = 1'b1;
        clk_reset_pin = 1'b0;
      end
      begin
        #(RESET_PCLK_CYCLES * pclk_period_ns);
        presetn = 1'b1;
        presetn_release_time = $realtime;
      end
    join
    release_time = $realtime;
    ports_checked = 1'b1;
    wait_status_ready();
  endtask

  task automatic wait_pairs_done(input int count, input longint limit_cycles);
    longint start;
    start = cycle;
    while (pairs_done < count) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d of %0d pairs left within %0d cycles", pairs_done, count, limit_cycles));
      end
    end
  endtask

  task automatic wait_pairs_accepted(input int count);
    longint start;
    start = cycle;
    while (pairs_accepted < count) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%0d of %0d pairs went in", pairs_accepted, count));
      end
    end
  endtask

  task automatic wait_source_empty(input longint limit_cycles);
    longint start;
    start = cycle;
    while (source_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("input stalled with %0d beats left", source_queue.size()));
      end
    end
  endtask

  // Every queued pair left and nothing else did. Where the run goes on, the output checker still
  // fails on any later pair that no input accounts for, so the quiet stretch is left out.
  task automatic drain(input int expected_pairs, input bit last = 1'b1);
    wait_source_empty(20000);
    wait_pairs_done(expected_pairs, 20000);
    if (last) begin
      wait_clk(200);
    end
    if (pairs_done != expected_pairs || expect_pair.size() != 0 || output_active) begin
      fail($sformatf("%0d pairs left, expected %0d", pairs_done, expected_pairs));
    end
  endtask

  task automatic drain_all();
    longint start;
    int earlier_pairs;
    wait_source_empty(20000);
    start = cycle;
    while (expect_pair.size() != 0 || output_active) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%0d accepted pairs never left", expect_pair.size()));
      end
    end
    earlier_pairs = pairs_done;
    wait_clk(200);
    if (pairs_done != earlier_pairs || output_active) begin
      fail("output after every accepted pair had left");
    end
  endtask

  task automatic expect_all(input int variant);
    foreach (done_variant[i]) begin
      if (done_variant[i] != variant) begin
        fail($sformatf("output pair %0d used variant %0d, expected %0d", i, done_variant[i], variant));
      end
    end
  endtask

  task automatic setup(input string name, input int bank_variant);
    load_case_set(name);
    epoch_variant[0] = bank_variant;
    power_on();
    apb_write(BANK, 32'((variant_bank(bank_variant) == 0) ? 1 : 0));
    wait_crossing();
    program_bank(int'(variant_bank(bank_variant)));
    program_variant(bank_variant);
  endtask

  // Scenarios

  task automatic test_workload();
    longint first_cycle;
    longint last_cycle;
    longint intervals;
    logic [31:0] latency;
    setup("realistic", PROGRAMMED);
    for (int p = 0; p < 13; p++) begin
      queue_pair(p, BEATS);
    end
    drain(13);
    expect_all(PROGRAMMED);
    if (max_in_flight < 4) begin
      fail($sformatf("at most %0d pairs were in flight", max_in_flight));
    end

    // Steady state: two hyperperiods of four pairs after the first four
    intervals = 8;
    first_cycle = done_first_cycle[4];
    last_cycle = done_first_cycle[4 + intervals];
    $display("FIGURE workload_from_ns %0.1f", real'(first_cycle) * clk_period_ns);
    $display("FIGURE workload_to_ns %0.1f", real'(last_cycle) * clk_period_ns);
    if ((last_cycle - first_cycle) % intervals == 0) begin
      $display("FIGURE cycles_per_pair %0d", (last_cycle - first_cycle) / intervals);
    end else begin
      $display("FIGURE cycles_per_pair %0.2f", real'(last_cycle - first_cycle) / intervals);
    end
    $display("FIGURE pairs_in_flight %0d", max_in_flight);

    apb_read(LATENCY, latency);
    if (latency[31:8] != 0 || latency[7:0] == 0) begin
      fail($sformatf("LATENCY read 0x%h", latency));
    end
    $display("FIGURE pass_latency_cycles %0d", latency[7:0]);
  endtask

  // Configuration only: the tap table plays no part in idle power
  task automatic test_idle();
    longint window_start;
    logic [31:0] stored;
    int busy_probe;
    int free_probe;
    busy_probe = tap_index(0, 0, 0, 9);
    free_probe = tap_index(1, 1, 1, 9);
    load_case_set("realistic");
    epoch_variant[0] = PROGRAMMED;
    power_on();

    // Out of reset bank 0 is selected and therefore busy, and bank 1 is free
    apb_read(tap_address(busy_probe), stored);
    apb_write(tap_address(busy_probe), (stored == 32'h005A3C0F) ? 32'h00123456 : 32'h005A3C0F, 1'b1);
    apb_read_check(tap_address(busy_probe), stored);
    apb_write(tap_address(free_probe), 32'h00A5C3F0);
    apb_read_check(tap_address(free_probe), 32'h00A5C3F0);
    apb_read_check(BUSY, 32'd1);

    program_variant(PROGRAMMED);
    window_start = cycle;
    $display("FIGURE idle_from_ns %0.1f", $realtime);
    while (cycle - window_start < 3000) begin
      @(posedge clk);
      if (in_ready !== 1'b1) begin
        fail("in_ready low with no traffic");
      end
    end
    $display("FIGURE idle_to_ns %0.1f", $realtime);
    apb_read_check(STATUS, 32'd1);
    apb_read_check(BUSY, 32'd1);
    apb_read_check(LATENCY, 32'd0);
    if (accepted_beats != 0 || pairs_done != 0) begin
      fail("traffic in the idle run");
    end
  endtask

  task automatic test_backpressure();
    longint quiet;
    int held;
    setup("random", 0);
    sink_ready_percent = 0;
    for (int p = 0; p < 10; p++) begin
      queue_pair(p, BEATS);
    end

    // Stop once the input has refused beat 0 for longer than a pair takes to finish
    quiet = 0;
    while (quiet < 1500) begin
      @(posedge clk);
      quiet = (in_valid && !in_ready) ? quiet + 1 : 0;
      if (cycle > 400000) begin
        fail("input never stopped with out_ready low");
      end
    end
    held = pairs_accepted;
    $display("FIGURE pairs_buffered %0d", held);
    if (held != 8 || assembling || pairs_done != 0) begin
      fail($sformatf("%0d pairs taken before the input stopped, expected 8", held));
    end
    if (!in_first || !out_valid) begin
      fail("the input did not stop at beat 0 of a pair, or no output was waiting");
    end

    sink_ready_percent = 60;
    wait_pairs_done(4, 20000);
    sink_ready_percent = 100;
    drain(10);
    expect_all(0);
  endtask

  task automatic test_starvation();
    setup("random", 1);
    source_gap_percent = 45;
    for (int p = 0; p < 4; p++) begin
      queue_pair(p, BEATS);
    end
    wait_source_empty(20000);

    // Long gaps inside a pair, in the middle of a row and between rows
    source_gap_percent = 0;
    queue_pair(4, 5);
    wait_source_empty(2000);
    wait_clk(300);
    for (int b = 5; b < BEATS; b++) begin
      source_beat_t item;
      item.data = in_beats[4 * BEATS + b];
      item.first = 1'b0;
      item.pair = 8'd4;
      source_queue.push_back(item);
      if (b == 9) begin
        wait_source_empty(2000);
        wait_clk(500);
      end
    end
    source_gap_percent = 80;
    queue_pair(5, BEATS);
    drain(6);
    expect_all(1);
  endtask

  task automatic test_midpair();
    int whole [$];
    int next;
    setup("random", 0);

    // Beats before the first in_first are dropped
    queue_noise(3);
    queue_pair(0, BEATS);
    whole.push_back(0);

    // A partial pair of every length, each cut by the next pair's beat 0
    next = 1;
    for (int length = 1; length < BEATS; length++) begin
      queue_pair(next % pair_count, length);
      queue_pair((next + 1) % pair_count, BEATS);
      whole.push_back((next + 1) % pair_count);
      next = next + 2;
    end

    // A partial pair cut by another partial pair
    queue_pair(3, 5);
    queue_pair(4, 8);
    queue_pair(5, BEATS);
    whole.push_back(5);

    // After beat 13 beats are dropped until in_first
    queue_noise(2);
    queue_pair(7, 2);
    queue_pair(8, BEATS);
    whole.push_back(8);
    drain(whole.size());
    if (partial_pairs != BEATS + 2) begin
      fail($sformatf("bench counted %0d partial pairs", partial_pairs));
    end
    expect_all(0);
    foreach (whole[i]) begin
      if (done_pair[i] != whole[i]) begin
        fail($sformatf("output pair %0d was input pair %0d, expected %0d", i, done_pair[i], whole[i]));
      end
    end
  endtask

  // Each pair is taken before the next value crosses, so pairs with different beat shifts share
  // the tiles and every tile must sample its position's value at the right cycle
  task automatic test_peaks();
    setup("peaks", 0);
    queue_pair(0, BEATS);
    queue_pair(1, BEATS);
    for (int v = 1; v < 3; v++) begin
      wait_pairs_accepted(v + 1);
      wait_clk(150);
      configuration_change(v);
      apb_write(SHIFT, variant_shift(v));
      wait_crossing();
      configuration_settled();
      queue_pair(v + 1, BEATS);
    end
    drain(4, 1'b0);
    for (int i = 0; i < 4; i++) begin
      if (done_variant[i] != ((i < 2) ? 0 : i - 1)) begin
        fail($sformatf("peak pair %0d used variant %0d", i, done_variant[i]));
      end
    end

    // Sustained pairs while the shift flips between 0 and 13 about every 45 cycles, so
    // neighbouring positions run on different values and a pair must use one of them throughout
    for (int p = 0; p < 8; p++) begin
      queue_pair(p % 4, BEATS);
    end
    for (int flip = 0; pairs_done < 10; flip++) begin
      configuration_change(1 + flip % 2);
      apb_write(SHIFT, variant_shift(1 + flip % 2));
      wait_crossing();
      configuration_settled();
    end
    drain(12);
  endtask

  // Lone pairs for the bank hold. A pair that is complete between the take of the position before
  // and that of the chosen one is taken alone by it, so it is started at a fixed cycle of the period.
  // The start cycles, counted from the rise of rst_n, come from a trace of the takes.
  localparam int HOLD_POSITIONS [8] = '{0, 1, 2, 3, 1, 0, 3, 2};
  localparam int HOLD_START [4] = '{40, 78, 80, 84};

  // First output beat of a lone pair, as cycles of the period from the rise of rst_n, by position
  localparam int HOLD_FIRST_OUT [4] = '{110, 126, 14, 30};

  task automatic wait_period_cycle(input int target);
    while ((cycle - rst_n_rise_cycle) % PERIOD != longint'(target)) begin
      @(posedge clk);
    end
  endtask

  // The pair holds its bank through its third pass after the other bank is selected. A wrong tap
  // goes to that bank on every access until one is taken, with a BUSY read after each refusal.
  // Equalizer taps are written, because each one scales the beat estimate of its own bin.
  task automatic lone_pair_bank_hold(input int pair, input int position, input int variant,
                                     input int next_variant);
    int bank;
    int earlier_pairs;
    int index;
    int attempt;
    int out_cycle;
    longint accepted;
    longint earliest_end;
    longint taken;
    bit free_seen;
    bit pair_left;
    logic [31:0] data;
    logic [31:0] busy;
    logic error;
    bank = int'(variant_bank(variant));
    earlier_pairs = pairs_done;

    wait_period_cycle(HOLD_START[position]);
    queue_pair(pair, BEATS);
    wait_pairs_accepted(pairs_accepted + 1);
    accepted = pair_accepted_cycle;
    earliest_end = accepted + 1 + TAKE_TO_LAST_WRITE;

    // With every position free the pair is taken at most 80 cycles after it is complete
    wait_clk(100);
    configuration_change(next_variant);
    apb_write(BANK, variant_bank(next_variant));

    free_seen = 1'b0;
    attempt = 0;
    forever begin
      index = tap_index(attempt % 2, bank, 1, (23 * attempt + 7 * pair) % SUBCARRIERS);
      pair_left = pairs_done > earlier_pairs;
      apb_access(1'b1, tap_address(index), {8'd0, ~taps[index]}, data, error);
      if (error !== 1'b1) begin
        break;
      end
      if (free_seen || pair_left) begin
        fail($sformatf("tap write to bank %0d refused after %s", bank,
                       pair_left ? "its last pair had left" : "BUSY showed it free"));
      end
      attempt = attempt + 1;
      if (attempt > 100) begin
        fail($sformatf("bank %0d stayed busy through %0d tap writes", bank, attempt));
      end
      apb_read(BUSY, busy);
      if (busy[31:2] != 0) begin
        fail($sformatf("BUSY read 0x%h", busy));
      end
      if (busy[bank] !== 1'b1) begin
        if (cycle < earliest_end) begin
          fail($sformatf("BUSY showed bank %0d free %0d cycles after lone pair %0d went in, before its third pass could end",
                         bank, cycle - accepted, pair));
        end
        free_seen = 1'b1;
      end
    end
    taken = cycle;
    if (taken < earliest_end) begin
      fail($sformatf("tap write to bank %0d taken %0d cycles after lone pair %0d went in, before its third pass could end",
                     bank, taken - accepted, pair));
    end

    apb_write(LEAK, variant_leak(next_variant));
    apb_read_check(LEAK, variant_leak(next_variant));
    apb_read_check(BANK, variant_bank(next_variant));
    wait_crossing();
    configuration_settled();

    // The pair used the bank it held, and its output places it in the chosen position
    drain(earlier_pairs + 1, 1'b0);
    if (done_variant[earlier_pairs] != variant) begin
      fail($sformatf("lone pair %0d used variant %0d, expected %0d", pair, done_variant[earlier_pairs], variant));
    end
    out_cycle = int'((done_first_cycle[earlier_pairs] - rst_n_rise_cycle) % PERIOD);
    $display("lone pair %0d, bank %0d: tap write taken after %0d refusals, %0d cycles after the pair went in; first beat out after %0d, in cycle %0d of the period",
             pair, bank, attempt, taken - accepted, done_first_cycle[earlier_pairs] - accepted, out_cycle);
    if (out_cycle != HOLD_FIRST_OUT[position]) begin
      fail($sformatf("lone pair %0d left in cycle %0d of the period, not in that of position %0d",
                     pair, out_cycle, position));
    end

    // The wrong word stays in the table until the pair has left, so that a pass can read it
    apb_write(tap_address(index), {8'd0, taps[index]});
    apb_read_check(tap_address(index), {8'd0, taps[index]});
  endtask

  task automatic test_apb_traffic();
    int held;
    int fresh;
    int switch_index;
    logic [31:0] data;
    logic error;
    logic switch_error;
    longint switch_write_end;
    logic [31:0] switch_busy;
    longint switch_busy_end;
    longint last_old_bank_first;
    int count [MAX_VARIANTS];

    load_case_set("realistic");
    epoch_variant[0] = PROGRAMMED;
    power_on();
    apb_write(BANK, 32'd1);
    wait_crossing();
    program_bank(0);

    // Bank 1 is loaded with its first eight channel taps wrong; they are mended during traffic
    apb_write(BANK, 32'd0);
    wait_crossing();
    program_bank(1);
    for (int s = 0; s < 8; s++) begin
      held = tap_index(0, 1, 0, s);
      apb_write(tap_address(held), {8'd0, ~taps[held]});
    end
    program_variant(PROGRAMMED);

    for (int p = 0; p < 16; p++) begin
      queue_pair(p, BEATS);
    end
    wait_pairs_done(1, 20000);

    // New leakage
    configuration_change(NEW_LEAK);
    apb_write(LEAK, variant_leak(NEW_LEAK));
    wait_crossing();
    configuration_settled();

    // Selected bank: refused and unchanged
    held = tap_index(1, 0, 1, 77);
    apb_write(tap_address(held), {8'd0, ~taps[held]}, 1'b1);
    apb_read_check(tap_address(held), {8'd0, taps[held]});

    // Idle bank: the writes land while pairs run
    for (int s = 0; s < 8; s++) begin
      fresh = tap_index(0, 1, 0, s);
      apb_write(tap_address(fresh), {8'd0, taps[fresh]});
    end
    apb_read_check(tap_address(tap_index(0, 1, 0, 5)), {8'd0, taps[tap_index(0, 1, 0, 5)]});

    // Bank switch; the old bank stays busy while its pairs run
    wait_pairs_done(8, 20000);
    configuration_change(NEW_BANK);
    apb_write(BANK, 32'd1);
    switch_index = tap_index(0, 0, 0, 3);
    apb_access(1'b1, tap_address(switch_index), {8'd0, ~taps[switch_index]}, data, switch_error);
    switch_write_end = cycle;
    apb_read(BUSY, switch_busy);
    switch_busy_end = cycle;
    if (switch_busy !== 32'd3) begin
      fail($sformatf("BUSY read 0x%h right after the switch, with bank 0 pairs in flight", switch_busy));
    end
    wait_crossing();
    configuration_settled();
    apb_read(BUSY, data);
    if (data[31:2] != 0 || data[1] !== 1'b1) begin
      fail($sformatf("BUSY read 0x%h after the switch to bank 1", data));
    end

    // Refused accesses while the last pairs run
    apb_write(SHIFT, 32'd14, 1'b1);
    apb_write(SHIFT, 32'd15, 1'b1);
    apb_read_check(SHIFT, variant_shift(NEW_BANK));
    apb_write(STATUS, 32'd0, 1'b1);
    apb_write(BUSY, 32'd0, 1'b1);
    apb_write(LATENCY, 32'd0, 1'b1);
    apb_write(13'h018, 32'd0, 1'b1);
    apb_read_check(13'h018, 32'd0, 1'b1);
    apb_read_check(13'h0FFC, 32'd0, 1'b1);
    apb_write(tap_address(tap_index(0, 0, 0, 112)), 32'd0, 1'b1);
    apb_read_check(tap_address(tap_index(1, 1, 1, 127)), 32'd0, 1'b1);
    apb_read_check(STATUS, 32'd1);

    // Unused bits and the two low address bits are ignored
    apb_write(LEAK, 32'hFFFFF000 | variant_leak(NEW_BANK));
    apb_read_check(LEAK, variant_leak(NEW_BANK));
    apb_read_check(LEAK | 13'h3, variant_leak(NEW_BANK));
    drain(16, 1'b0);

    // Outcome of the write after the switch, from the pairs that still used bank 0
    last_old_bank_first = 0;
    foreach (done_variant[i]) begin
      if (variant_bank(done_variant[i]) == 0) begin
        last_old_bank_first = done_first_cycle[i];
      end
    end
    if (last_old_bank_first <= switch_write_end + 160 || last_old_bank_first <= switch_busy_end) begin
      fail("no pair held bank 0 when it was written after the switch");
    end
    if (switch_error !== 1'b1) begin
      fail("tap write to bank 0 accepted while a pair still used it");
    end
    apb_read_check(tap_address(switch_index), {8'd0, taps[switch_index]});

    // Every configuration was seen, in order
    for (int v = 0; v < MAX_VARIANTS; v++) begin
      count[v] = 0;
    end
    foreach (done_variant[i]) begin
      count[done_variant[i]] = count[done_variant[i]] + 1;
    end
    $display("pairs per configuration: programmed %0d, new leakage %0d, bank 1 %0d",
             count[PROGRAMMED], count[NEW_LEAK], count[NEW_BANK]);
    if (count[PROGRAMMED] == 0 || count[NEW_LEAK] == 0 || count[NEW_BANK] == 0) begin
      fail("a configuration was never used");
    end

    // With the block empty only the selected bank is busy
    apb_read_check(BUSY, 32'd2);
    apb_write(tap_address(switch_index), 32'h00123456);
    apb_read_check(tap_address(switch_index), 32'h00123456);
    apb_write(tap_address(tap_index(1, 1, 1, 9)), 32'd0, 1'b1);
    apb_read_check(tap_address(tap_index(1, 1, 1, 9)), {8'd0, taps[tap_index(1, 1, 1, 9)]});
    apb_read_check(LEAK, variant_leak(NEW_BANK));
    apb_read_check(SHIFT, variant_shift(NEW_BANK));
    apb_read_check(BANK, 32'd1);
    apb_read(LATENCY, data);
    if (data[31:8] != 0 || data[7:0] == 0) begin
      fail($sformatf("LATENCY read 0x%h", data));
    end

    // Lone pairs on alternating banks, each in a chosen position while the other positions are
    // empty and the staged tap entries hold the other bank. Every position holds each bank once.
    apb_write(tap_address(switch_index), {8'd0, taps[switch_index]});
    for (int p = 0; p < 8; p++) begin
      lone_pair_bank_hold(p, HOLD_POSITIONS[p], (p % 2 == 0) ? NEW_BANK : PROGRAMMED,
                          (p % 2 == 0) ? PROGRAMMED : NEW_BANK);
    end

    // Nothing leaves after the last lone pair
    drain(pairs_done);
  endtask

  // A clk-domain access waiting across the domains when the reset hits
  task automatic pending_tap_read(input int index, input bit clk_reset, input bit apb_reset,
                                  input int delay_cycles, output logic error);
    logic [31:0] data;
    int setups;
    setups = apb_setups;
    fork
      apb_access(1'b0, tap_address(index), '0, data, error);
      begin
        wait (apb_setups != setups);
        @(posedge pclk);
        @(posedge pclk);
        wait_clk(delay_cycles);
        reset_together(clk_reset, apb_reset);
      end
    join
    if (!apb_aborted && !error && data !== {8'd0, taps[index]}) begin
      fail($sformatf("tap read across a reset gave 0x%h", data));
    end

    // The waiting access ends on the second pclk edge after rst_n falls, seen here one edge later
    if (clk_reset && !apb_reset && apb_end_time > reset_start_time + 3.0 * pclk_period_ns) begin
      fail($sformatf("tap read ended %0.2f ns after rst_n fell", apb_end_time - reset_start_time));
    end
  endtask

  // Resets start together and each ends after its own minimum length
  task automatic reset_together(input bit clk_reset, input bit apb_reset,
                                input int clk_cycles = RESET_CLK_CYCLES);
    #(clk_period_ns / 4.0);
    reset_count = reset_count + 1;
    reset_start_time = $realtime;
    cut_input_pair = assembling;
    if (clk_reset) begin
      clk_reset_pin = 1'b1;
      assembling = 1'b0;
      rst_n = 1'b0;
    end
    if (apb_reset) begin
      presetn = 1'b0;
    end
    fork
      if (clk_reset) begin
        #(clk_cycles * clk_period_ns);
        rst_n = 1'b1;
        clear_after_clk_reset();
      end
      if (apb_reset) begin
        #(RESET_PCLK_CYCLES * pclk_period_ns);
        presetn = 1'b1;
        presetn_release_time = $realtime;
      end
    join
    release_time = $realtime;
  endtask

  task automatic wait_input_beats(input int pair, input int beats);
    longint start;
    start = cycle;
    while (!(assembling && assembly_pair == pair && assembly_beats >= beats)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("beat %0d of pair %0d never went in", beats - 1, pair));
      end
    end
  endtask

  task automatic wait_output_beats(input int beats);
    longint start;
    start = cycle;
    while (!(output_active && output_beat >= beats)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("beat %0d of an output pair never came", beats - 1));
      end
    end
  endtask

  task automatic expect_order(input int count, input int pairs [16]);
    if (done_pair.size() != count) begin
      fail($sformatf("%0d pairs left, expected %0d", done_pair.size(), count));
    end
    for (int i = 0; i < count; i++) begin
      if (done_pair[i] != pairs[i]) begin
        fail($sformatf("output pair %0d was input pair %0d, expected %0d", i, done_pair[i], pairs[i]));
      end
    end
  endtask

  task automatic test_reset_clk();
    logic error;
    logic [31:0] data;
    int probe;
    int order [16];
    setup("realistic", PROGRAMMED);
    probe = tap_index(1, 0, 0, 40);
    for (int p = 0; p < 5; p++) begin
      queue_pair(p, BEATS);
    end
    wait_pairs_done(1, 20000);

    // In the middle of pair 5's input, with a tap read waiting for the clk domain
    queue_pair(5, BEATS);
    wait_input_beats(5, 1);
    pending_tap_read(probe, 1'b1, 1'b0, 2, error);
    if (error !== 1'b1) begin
      fail("tap read waiting across a clk-domain reset ended without pslverr");
    end
    if (!cut_input_pair) begin
      fail("the reset did not fall in the middle of an input pair");
    end
    wait_status_ready();

    // The rest of pair 5 is dropped and pair 6 is the next whole pair
    queue_pair(6, BEATS);
    queue_pair(7, BEATS);
    queue_pair(8, BEATS);
    queue_pair(9, BEATS);
    wait_pairs_done(3, 20000);
    if (dropped_beats == 0) begin
      fail("no beat of the cut pair was dropped");
    end

    // In the middle of pair 8's output, with a tap read in the first pclk cycle after the reset
    // Beats may still leave while the reset runs down its pipeline, so cut early in the pair
    wait_output_beats(1 + $urandom_range(0, 5));
    reset_together(1'b1, 1'b0);
    apb_access(1'b0, tap_address(probe), '0, data, error, 1'b1);
    if (error !== 1'b1) begin
      fail("tap read in the first cycle after a clk-domain reset was not refused");
    end
    apb_read_check(LEAK, variant_leak(PROGRAMMED));
    wait_status_ready();
    apb_read_check(tap_address(probe), {8'd0, taps[probe]});

    // The programmed values, not the reset values, reach the next pairs
    queue_pair(10, BEATS);
    queue_pair(11, BEATS);
    drain_all();
    expect_all(PROGRAMMED);
    order = '{0, 6, 7, 10, 11, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    expect_order(5, order);
  endtask

  task automatic test_reset_apb();
    logic error;
    logic [31:0] data;
    int order [16];
    setup("realistic", PROGRAMMED);
    for (int p = 0; p < 5; p++) begin
      queue_pair(p, BEATS);
    end
    wait_pairs_done(1, 20000);

    // The master is reset with the slave, so the waiting access is abandoned
    queue_pair(5, BEATS);
    wait_input_beats(5, 1);
    configuration_change(RESET_VALUES);
    pending_tap_read(tap_index(0, 0, 1, 17), 1'b0, 1'b1, 2, error);
    if (!cut_input_pair) begin
      fail("presetn did not fall in the middle of an input pair");
    end

    // Registers are back at reset, and the first access comes in the first cycle
    apb_access(1'b0, LEAK, '0, data, error, 1'b1);
    if (error !== 1'b0 || data !== LEAK_RESET) begin
      fail($sformatf("LEAK read 0x%h (pslverr %b) in the first cycle after presetn", data, error));
    end
    apb_read_check(SHIFT, SHIFT_RESET);
    apb_read_check(BANK, BANK_RESET);
    wait_status_ready();
    configuration_settled();

    // A pair that starts now runs on the reset values
    queue_pair(6, BEATS);
    wait_pairs_done(7, 20000);

    configuration_change(PROGRAMMED);
    apb_write(LEAK, variant_leak(PROGRAMMED));
    apb_write(SHIFT, variant_shift(PROGRAMMED));
    apb_read_check(LEAK, variant_leak(PROGRAMMED));
    apb_read_check(SHIFT, variant_shift(PROGRAMMED));
    wait_crossing();
    configuration_settled();
    queue_pair(7, BEATS);
    queue_pair(8, BEATS);
    drain(9);

    // Pairs in flight keep their values and the cut pair goes on where it stopped
    order = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 0, 0, 0, 0, 0, 0, 0};
    expect_order(9, order);
    for (int i = 0; i < 5; i++) begin
      if (done_variant[i] != PROGRAMMED) begin
        fail($sformatf("pair %0d in flight at presetn changed its values", i));
      end
    end
    if (done_variant[6] != RESET_VALUES || done_variant[7] != PROGRAMMED || done_variant[8] != PROGRAMMED) begin
      fail("pairs after presetn did not use the values in the registers");
    end
  endtask

  task automatic test_reset_both();
    logic error;
    logic [31:0] data;
    longint start;
    int span;
    int probe;
    setup("realistic", PROGRAMMED);
    probe = tap_index(0, 0, 1, 100);
    for (int p = 0; p < 4; p++) begin
      queue_pair(p, BEATS);
    end
    wait_pairs_done(1, 20000);

    // Mid-traffic, in the middle of pair 4's input, with a tap read waiting
    queue_pair(4, BEATS);
    wait_input_beats(4, 1);
    configuration_change(RESET_VALUES);
    pending_tap_read(probe, 1'b1, 1'b1, 2, error);
    if (!cut_input_pair) begin
      fail("the resets did not fall in the middle of an input pair");
    end
    apb_access(1'b0, LEAK, '0, data, error, 1'b1);
    if (error !== 1'b0 || data !== LEAK_RESET) begin
      fail($sformatf("LEAK read 0x%h (pslverr %b) in the first cycle after the resets", data, error));
    end
    wait_status_ready();
    configuration_settled();
    drain_all();

    // Length of one tap read in clk cycles, idle
    start = cycle;
    apb_read_check(tap_address(probe), {8'd0, taps[probe]});
    span = int'(cycle - start);
    $display("FIGURE tap_read_clk_cycles %0d", span);

    // Reset start swept over every clk cycle of one tap read
    for (int offset = 0; offset <= span; offset++) begin
      int setups;
      setups = apb_setups;
      fork
        apb_access(1'b0, tap_address(probe), '0, data, error);
        begin
          wait (apb_setups != setups);
          wait_clk(offset);
          reset_together(1'b1, 1'b1);
        end
      join
      if (!apb_aborted && !error && data !== {8'd0, taps[probe]}) begin
        fail($sformatf("tap read 0x%h at reset offset %0d", data, offset));
      end
      if (offset % 2 == 0) begin
        apb_access(1'b0, LEAK, '0, data, error, 1'b1);
        if (error !== 1'b0 || data !== LEAK_RESET) begin
          fail($sformatf("LEAK read 0x%h (pslverr %b) after reset at offset %0d", data, error, offset));
        end
      end else begin
        apb_access(1'b1, LEAK, 32'h155, data, error, 1'b1);
        apb_read_check(LEAK, 32'h155);
        apb_write(LEAK, LEAK_RESET);
      end
      wait_status_ready();
      apb_read_check(tap_address(probe), {8'd0, taps[probe]});
    end

    // The reset values reach the next pairs
    wait_crossing();
    queue_pair(5, BEATS);
    queue_pair(6, BEATS);
    drain_all();
    if (done_variant.size() < 3 || done_variant[done_variant.size() - 1] != RESET_VALUES
        || done_variant[done_variant.size() - 2] != RESET_VALUES) begin
      fail("pairs after the resets did not use the reset values");
    end
  endtask

  // rst_n alone at its minimum length, offset_ns after a pclk edge and off the clk edges. The
  // clk edge after it lets the monitor on the rising pin count the pulse's pclk edges first.
  task automatic short_clk_reset(input real offset_ns);
    @(posedge pclk);
    #(offset_ns);
    @(posedge clk);
    reset_together(1'b1, 1'b0);
    @(posedge clk);
  endtask

  // A tap write that waits for the clk domain when a short rst_n falls between two pclk edges
  task automatic tap_write_cut_short(input int index, input int edges, input real offset_ns);
    logic [31:0] data;
    logic error;
    int setups;
    setups = apb_setups;
    fork
      apb_access(1'b1, tap_address(index), {8'd0, ~taps[index]}, data, error);
      begin
        wait (apb_setups != setups);
        @(posedge pclk);
        repeat (edges) @(posedge pclk);
        #(offset_ns);
        @(posedge clk);
        reset_together(1'b1, 1'b0);
      end
    join
    if (!access_waiting_at_reset) begin
      fail($sformatf("the tap write was not waiting when rst_n fell (edge %0d, %0.1f ns)", edges, offset_ns));
    end
    if (pulse_pclk_edges != 0) begin
      fail($sformatf("%0d pclk edges inside the short rst_n", pulse_pclk_edges));
    end

    // A write whose acknowledge the pclk half had already taken completes with OKAY on the first pclk edge
    // after the pin falls, seen here one edge later. Any other ends with pslverr on the second.
    cut_write_answered[index] = error === 1'b0;
    if (error !== 1'b1 && apb_end_time > reset_start_time + 2.0 * pclk_period_ns) begin
      fail($sformatf("tap write waiting across a short rst_n ended without pslverr %0.2f ns after it fell",
                     apb_end_time - reset_start_time));
    end
    if (apb_end_time > reset_start_time + 3.0 * pclk_period_ns) begin
      fail($sformatf("tap write ended %0.2f ns after the short rst_n fell", apb_end_time - reset_start_time));
    end
    wait_status_ready();
  endtask

  task automatic expect_programmed_registers(input int variant);
    apb_read_check(LEAK, variant_leak(variant));
    apb_read_check(SHIFT, variant_shift(variant));
    apb_read_check(BANK, variant_bank(variant));
    apb_read_check(STATUS, 32'd1);
  endtask

  // rst_n at its minimum length, at the specified pclk period, with every register off its reset value
  task automatic test_reset_short();
    int cut_words [15];
    int landed_count;
    int next;
    logic [31:0] stored;
    real period;
    realtime start_time;
    load_case_set("realistic");
    epoch_variant[0] = NEW_BANK;
    power_on();
    apb_write(BANK, 32'd0);
    wait_crossing();
    program_bank(1);
    program_variant(NEW_BANK);

    // Bank 0 holds no pair's taps here, so only the words that the resets cut get a known value
    for (int edges = 0; edges < 5; edges++) begin
      for (int phase = 0; phase < 3; phase++) begin
        cut_words[3 * edges + phase] = tap_index(edges % 2, 0, phase % 2, 10 * edges + phase);
        apb_write(tap_address(cut_words[3 * edges + phase]), {8'd0, taps[cut_words[3 * edges + phase]]});
      end
    end
    if (!$value$plusargs("pclk_ns=%f", period)) begin
      set_pclk_period(PCLK_SPECIFIED_NS);
    end
    $display("resets at pclk period %0.3f ns", pclk_period_ns);

    start_time = $realtime;
    apb_write(tap_address(tap_index(1, 0, 1, 99)), {8'd0, taps[tap_index(1, 0, 1, 99)]});
    $display("an uncut tap write to bank 0 took %0.0f ns", apb_end_time - start_time);

    // A tap write to the free bank, cut after each of the first five pclk edges of its wait,
    // at three phases of each
    for (int edges = 0; edges < 5; edges++) begin
      for (int phase = 0; phase < 3; phase++) begin
        tap_write_cut_short(cut_words[3 * edges + phase], edges, 0.2 + 2.0 * phase);
      end
    end

    // Either outcome of each cut write is allowed. Every word is a different one and nothing else
    // writes bank 0, so the words are read once all fifteen cuts are over.
    if (!pclk_forced) begin
      set_pclk_period(PCLK_FAST_NS);
    end
    landed_count = 0;
    foreach (cut_words[i]) begin
      apb_read(tap_address(cut_words[i]), stored);
      if (stored !== {8'd0, taps[cut_words[i]]} && stored !== {8'd0, ~taps[cut_words[i]]}) begin
        fail($sformatf("tap word 0x%h read 0x%h after a write cut by rst_n", cut_words[i], stored));
      end
      if (cut_write_answered[cut_words[i]] && stored !== {8'd0, ~taps[cut_words[i]]}) begin
        fail($sformatf("tap word 0x%h read 0x%h after its cut write completed with OKAY", cut_words[i], stored));
      end
      landed_count = landed_count + int'(stored === {8'd0, ~taps[cut_words[i]]});
    end
    $display("tap writes cut by a short rst_n that reached the table: %0d of 15, %0d of them answered OKAY",
             landed_count, cut_write_answered.sum() with (int'(item)));
    if (!pclk_forced) begin
      set_pclk_period(PCLK_SPECIFIED_NS);
    end

    // The same pulse with no access open
    for (int phase = 0; phase < 2; phase++) begin
      short_clk_reset(1.1 + 2.0 * phase);
      if (pulse_pclk_edges != 0) begin
        fail("a pclk edge inside the short rst_n");
      end
      wait_status_ready();
    end

    // STATUS read back to back from the rise of rst_n, pulses of 7 to 27 clk periods at random phases.
    // Edges are counted from the rise, the first pclk edge after it being edge 1. A read is decoded at
    // its setup edge, one before the edge that ends it, so the fifth read is decoded on edge 9. The edge
    // count holds at the specified pclk, so a run with its own pclk leaves this part out and says so.
    if (pclk_forced) begin
      $display("STATUS edge check after rst_n left out: pclk is not at its specified period");
    end
    for (int pulse = 0; pulse < 3 && !pclk_forced; pulse++) begin
      logic [31:0] status;
      logic error;
      longint rise_edges;
      @(posedge pclk);
      #(0.001 * $urandom_range(0, 9999));
      @(posedge clk);
      reset_together(1'b1, 1'b0, $urandom_range(RESET_CLK_CYCLES, 27));
      rise_edges = pclk_edges;
      for (int read = 0; read < 5; read++) begin
        apb_access(1'b0, STATUS, '0, status, error, 1'b1);
      end
      if (pclk_edges - rise_edges != 9) begin
        fail($sformatf("the last STATUS read after rst_n was decoded on pclk edge %0d, not 9",
                       pclk_edges - rise_edges));
      end
      if (error !== 1'b0 || status !== 32'd1) begin
        fail($sformatf("STATUS read 0x%h (pslverr %b) on pclk edge 9 after rst_n alone", status, error));
      end
      wait_status_ready();
    end
    expect_programmed_registers(NEW_BANK);
    queue_pair(0, BEATS);
    queue_pair(1, BEATS);
    drain(2, 1'b0);

    // A whole pair waits at the input through each reset and enters at the first cycle in_ready
    // allows, with the end of the pulse at five phases of pclk
    next = 2;
    for (int phase = 0; phase < 5; phase++) begin
      longint start;
      short_clk_reset(0.2 + 2.0 * phase);
      queue_pair(next, BEATS);
      queue_pair(next + 1, BEATS);
      start = cycle;
      @(posedge clk);
      while (in_ready !== 1'b1) begin
        if (cycle - start > 2000) begin
          fail("in_ready never rose after a short rst_n");
        end
        @(posedge clk);
      end
      if (in_valid !== 1'b1 || in_first !== 1'b1) begin
        fail("beat 0 was not waiting when in_ready rose");
      end
      $display("phase %0d: in_ready rose %0d cycles after the pulse", phase, cycle - start);
      wait_status_ready();
      expect_programmed_registers(NEW_BANK);
      drain(4 + 2 * phase, phase == 4);
      next = next + 2;
    end
    expect_all(NEW_BANK);
  endtask

  // rst_n with an output pair cut after each of 1 to 13 beats, each reset followed by a whole pair
  task automatic test_output_cut();
    int whole [$];
    int next;
    setup("random", 2);
    arm_output_cut(0, 1);
    queue_pair(0, BEATS);
    next = 1;
    for (int beats = 1; beats < BEATS; beats++) begin
      longint start;
      start = cycle;
      while (!(sink_pairs == cut_skip_pairs + 1 && sink_pair_beats == beats && out_valid === 1'b1)) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          fail($sformatf("the pair to cut after %0d beats never reached it, %0d pairs left since the last reset",
                         beats, sink_pairs));
        end
      end
      wait_clk(3);
      if (!output_active || output_beat != beats || out_first !== 1'b0) begin
        fail($sformatf("output pair not held after %0d beats", beats));
      end
      reset_together(1'b1, 1'b0);
      wait_clk(2);

      // The next beat to leave starts a new pair, and that pair leaves whole
      cut_beats = -1;
      wait_status_ready();
      arm_output_cut(1, beats + 1);
      queue_pair(next % pair_count, BEATS);
      whole.push_back(next % pair_count);
      if (beats + 1 < BEATS) begin
        queue_pair((next + 1) % pair_count, BEATS);
      end
      next = next + 2;
    end
    drain_all();
    expect_all(2);
    if (done_pair.size() != whole.size()) begin
      fail($sformatf("%0d pairs left after the cut ones, expected %0d", done_pair.size(), whole.size()));
    end
    foreach (whole[i]) begin
      if (done_pair[i] != whole[i]) begin
        fail($sformatf("output pair %0d was input pair %0d, expected %0d", i, done_pair[i], whole[i]));
      end
    end
  endtask

  // Dispatch
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pair_count = 0;
    variant_count = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("bic_top_tb: test %s, clk period %0.3f ns, pclk period %0.3f ns", test_name,
             period_from_plusargs(), pclk_from_plusargs());
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "starvation": test_starvation();
      "midpair": test_midpair();
      "peaks": test_peaks();
      "apb_traffic": test_apb_traffic();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "reset_short": test_reset_short();
      "output_cut": test_output_cut();
      default: fail({"unknown test ", test_name});
    endcase
    finish_pass();
  end

endmodule
