// Register block and reset synchronizers with both clocks at their real periods
module tb_bic_apb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime CLK_PERIOD = 0.680;
  localparam realtime APB_SKEW = 1.0;

  // Minimum reset lengths as specified, and the sequencer's reset pipeline depth we assume
  localparam int PIPELINE_STAGES = 4;
  localparam realtime RST_N_MIN = 7 * CLK_PERIOD;
  localparam realtime PRESETN_MIN = 3 * PCLK_PERIOD;

  // Bounds from the specification. The stand-in's tap latency, from the edge
  // that raises tap_req to the edge that samples tap_ack, is at most its
  // drawn maximum plus two.
  localparam int LOCAL_WAITS = 0;
  localparam int BUNDLE_WAITS = 14;
  localparam realtime CONFIG_WINDOW = 100.0;
  localparam realtime READY_AFTER_RELEASE = 10 * PCLK_PERIOD;

  localparam int HANG_LIMIT = 200;
  localparam int TAP_LATENCY_FAST = 8;
  localparam int TAP_LATENCY_SLOW = 40;

  localparam logic [12:0] LEAK = 13'h000;
  localparam logic [12:0] SHIFT = 13'h004;
  localparam logic [12:0] BANK = 13'h008;
  localparam logic [12:0] STATUS = 13'h00C;
  localparam logic [12:0] BUSY = 13'h010;
  localparam logic [12:0] LATENCY = 13'h014;
  localparam logic [12:0] TAP = 13'h1000;

  typedef enum int {
    RESET_CLK,
    RESET_PCLK,
    RESET_BOTH
  } reset_kind_t;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        scan_en = 1'b0;

  logic        clk_rst_n;
  logic        pclk_rst_n;
  logic        clk_rst_in_pclk_n;
  logic        pclk_rst_in_clk_n;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [12:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        datapath_out_of_reset;
  logic        cfg_ready;
  logic [11:0] cfg_leak;
  logic [3:0]  cfg_shift;
  logic        cfg_bank;
  logic        tap_req;
  logic        tap_write;
  logic [9:0]  tap_index;
  logic [23:0] tap_wdata;
  logic        tap_ack;
  logic [23:0] tap_rdata;
  logic        tap_error;
  logic [1:0]  bank_busy;
  logic [7:0]  pass_latency;

  // Bench state
  int          checks;
  int          failures;
  logic [11:0] expected_leak;
  logic [3:0]  expected_shift;
  logic        expected_bank;
  bit          monitors_on;
  realtime     last_release;
  realtime     last_pclk_edge;
  int          tap_latency_min;
  int          tap_latency_max;
  int          tap_requests;
  int          max_local_waits;
  int          max_remote_waits;
  realtime     max_config_delay;
  realtime     max_ready_delay;

  bic_reset_ctrl u_reset_ctrl (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .clk_rst_n        (clk_rst_n),
    .pclk_rst_n       (pclk_rst_n),
    .clk_rst_in_pclk_n(clk_rst_in_pclk_n),
    .pclk_rst_in_clk_n(pclk_rst_in_clk_n)
  );

  bic_apb u_apb (
    .pclk                 (pclk),
    .pclk_rst_n           (pclk_rst_n),
    .clk_rst_in_pclk_n    (clk_rst_in_pclk_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk),
    .clk_rst_n            (clk_rst_n),
    .pclk_rst_in_clk_n    (pclk_rst_in_clk_n),
    .datapath_out_of_reset(datapath_out_of_reset),
    .cfg_ready            (cfg_ready),
    .cfg_leak             (cfg_leak),
    .cfg_shift            (cfg_shift),
    .cfg_bank             (cfg_bank),
    .tap_req              (tap_req),
    .tap_write            (tap_write),
    .tap_index            (tap_index),
    .tap_wdata            (tap_wdata),
    .tap_ack              (tap_ack),
    .tap_rdata            (tap_rdata),
    .tap_error            (tap_error),
    .bank_busy            (bank_busy),
    .pass_latency         (pass_latency),
    .scan_en              (scan_en)
  );

  // Clocks, with a phase drawn from the seed
  initial begin
    #($urandom_range(999) * PCLK_PERIOD / 1000.0);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #($urandom_range(999) * CLK_PERIOD / 1000.0);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      failures++;
      $error("%0t: %s", $realtime, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stand-in of the sequencer: reset pipeline and tap port

  logic [PIPELINE_STAGES-1:0] pipeline;
  logic                       pipeline_hold;
  logic [23:0]                tap_table [1024];

  typedef enum int {
    TAP_IDLE,
    TAP_COUNT,
    TAP_ACK
  } tap_state_t;

  tap_state_t tap_state;

  // +read_fault flips bit 0 of every tap word that the stand-in returns, to see the read checks fail
  logic       read_fault;
  int         tap_countdown;
  logic       tap_bank_seen;
  logic       tap_req_before;
  logic       tap_ack_before;
  logic       clk_rst_n_before;
  logic [34:0] tap_fields;
  logic        request_at_link_reset = 1'b0;
  logic        request_before_edge;
  logic        link_reset_before_edge;

  always @(posedge clk) begin
    pipeline <= {pipeline[PIPELINE_STAGES-2:0], clk_rst_n};
  end

  assign datapath_out_of_reset = pipeline[PIPELINE_STAGES-1] & ~pipeline_hold;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      tap_table[i] = {i[9:0], 14'h2a5} ^ 24'h5a5a5a;
    end
    tap_state = TAP_IDLE;
    tap_ack = 1'b0;
    tap_error = 1'b0;
    tap_rdata = 24'd0;
    tap_latency_min = 1;
    tap_latency_max = TAP_LATENCY_FAST;
    pipeline_hold = 1'b0;
    read_fault = $test$plusargs("read_fault");
    bank_busy = 2'b01;
    pass_latency = 8'd0;
  end

  always @(posedge clk) begin
    // port rules
    if (monitors_on && tap_req === 1'b1 && datapath_out_of_reset !== 1'b1) begin
      check(1'b0, "tap_req while the sequencer is in reset");
    end
    if (monitors_on && tap_req === 1'b1 && tap_req_before !== 1'b1 && cfg_ready !== 1'b1 && !request_at_link_reset) begin
      check(1'b0, "tap access started while the datapath is not ready");
    end
    if (monitors_on && tap_req_before === 1'b1 && tap_req === 1'b0 && tap_ack_before !== 1'b1 && clk_rst_n_before !== 1'b0) begin
      check(1'b0, "tap_req withdrawn before tap_ack");
    end
    if (monitors_on && tap_req_before === 1'b1 && tap_req === 1'b1 && {tap_write, tap_index, tap_wdata} !== tap_fields) begin
      check(1'b0, "tap fields changed while tap_req was high");
    end
    tap_req_before = tap_req;
    tap_ack_before = tap_ack;
    clk_rst_n_before = clk_rst_n;
    tap_fields = {tap_write, tap_index, tap_wdata};

    // One access at a time, answered after a drawn number of cycles. The
    // request is still high in the acknowledge cycle, which TAP_ACK skips.
    tap_ack <= 1'b0;
    tap_error <= 1'b0;
    if (datapath_out_of_reset !== 1'b1) begin
      tap_state = TAP_IDLE;
    end else begin
      case (tap_state)
        TAP_IDLE: begin
          if (tap_req === 1'b1) begin
            tap_requests++;
            tap_bank_seen = cfg_bank;
            tap_countdown = $urandom_range(tap_latency_max - 1, tap_latency_min - 1);
            tap_state = TAP_COUNT;
          end
        end
        TAP_COUNT: begin
          if (tap_countdown > 0) begin
            tap_countdown--;
          end else begin
            tap_ack <= 1'b1;
            if (tap_write) begin
              if (bank_busy[tap_index[8]]) begin
                tap_error <= 1'b1;
              end else begin
                tap_table[tap_index] = tap_wdata;
              end
            end else begin
              tap_rdata <= tap_table[tap_index] ^ {23'd0, read_fault};
            end
            tap_state = TAP_ACK;
          end
        end
        default: begin
          tap_state = TAP_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Late resolution. On the first edge after a synchronizer's input changes,
  // its first stage keeps the old value with probability one half, as a
  // metastable flop that settles back would. It takes the new value on the
  // next edge.

  logic input_ack;
  logic input_up;
  logic input_ready;
  logic input_request;
  logic input_rst_n_clk;
  logic input_presetn_pclk;
  logic input_rst_n_pclk;
  logic input_presetn_clk;
  logic held;

  always @(posedge pclk) begin
    if (u_apb.u_pclk_side.link_rst_n === 1'b1 && u_apb.acknowledge !== input_ack && $urandom_range(1)) begin
      held = u_apb.u_pclk_side.u_acknowledge_sync.first_stage;
      force u_apb.u_pclk_side.u_acknowledge_sync.first_stage = held;
      #(PCLK_PERIOD / 4) release u_apb.u_pclk_side.u_acknowledge_sync.first_stage;
    end
  end

  always @(posedge pclk) begin
    if (u_apb.u_pclk_side.link_rst_n === 1'b1 && u_apb.clk_up !== input_up && $urandom_range(1)) begin
      held = u_apb.u_pclk_side.u_clk_up_sync.first_stage;
      force u_apb.u_pclk_side.u_clk_up_sync.first_stage = held;
      #(PCLK_PERIOD / 4) release u_apb.u_pclk_side.u_clk_up_sync.first_stage;
    end
  end

  always @(posedge pclk) begin
    if (u_apb.u_pclk_side.link_rst_n === 1'b1 && cfg_ready !== input_ready && $urandom_range(1)) begin
      held = u_apb.u_pclk_side.u_ready_sync.first_stage;
      force u_apb.u_pclk_side.u_ready_sync.first_stage = held;
      #(PCLK_PERIOD / 4) release u_apb.u_pclk_side.u_ready_sync.first_stage;
    end
  end

  always @(posedge clk) begin
    if (u_apb.u_clk_side.link_rst_n === 1'b1 && u_apb.request !== input_request && $urandom_range(1)) begin
      held = u_apb.u_clk_side.u_request_sync.first_stage;
      force u_apb.u_clk_side.u_request_sync.first_stage = held;
      #(CLK_PERIOD / 4) release u_apb.u_clk_side.u_request_sync.first_stage;
    end
  end

  // Reset synchronizers release one edge late
  always @(posedge clk) begin
    if (rst_n === 1'b1 && input_rst_n_clk === 1'b0 && $urandom_range(1)) begin
      held = 1'b0;
      force u_reset_ctrl.u_clk_rst.first_stage = held;
      #(CLK_PERIOD / 4) release u_reset_ctrl.u_clk_rst.first_stage;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b1 && input_presetn_pclk === 1'b0 && $urandom_range(1)) begin
      held = 1'b0;
      force u_reset_ctrl.u_pclk_rst.first_stage = held;
      #(PCLK_PERIOD / 4) release u_reset_ctrl.u_pclk_rst.first_stage;
    end
  end

  always @(posedge pclk) begin
    if (rst_n === 1'b1 && input_rst_n_pclk === 1'b0 && $urandom_range(1)) begin
      held = 1'b0;
      force u_reset_ctrl.u_clk_rst_in_pclk.first_stage = held;
      #(PCLK_PERIOD / 4) release u_reset_ctrl.u_clk_rst_in_pclk.first_stage;
    end
  end

  always @(posedge clk) begin
    if (presetn === 1'b1 && input_presetn_clk === 1'b0 && $urandom_range(1)) begin
      held = 1'b0;
      force u_reset_ctrl.u_pclk_rst_in_clk.first_stage = held;
      #(CLK_PERIOD / 4) release u_reset_ctrl.u_pclk_rst_in_clk.first_stage;
    end
  end

  // Each input as the previous edge saw it
  always @(posedge pclk) begin
    input_ack <= u_apb.acknowledge;
    input_up <= u_apb.clk_up;
    input_ready <= cfg_ready;
    input_presetn_pclk <= presetn;
    input_rst_n_pclk <= rst_n;
  end

  always @(posedge clk) begin
    input_request <= u_apb.request;
    input_rst_n_clk <= rst_n;
    input_presetn_clk <= presetn;
  end

  // ---------------------------------------------------------------------------
  // Monitors

  logic        link_reset_before;
  logic        cfg_ready_before;

  // cfg_ready is low in the cycle after either reset was seen, and rises only
  // with the configuration that APB reads back
  always @(posedge clk) begin
    if (monitors_on && link_reset_before === 1'b1 && cfg_ready !== 1'b0) begin
      check(1'b0, "cfg_ready high during a reset");
    end
    if (monitors_on && link_reset_before === 1'b1 && {cfg_leak, cfg_shift, cfg_bank} !== {12'd0, 4'd8, 1'b0}) begin
      check(1'b0, "clk-side configuration not at its reset values in reset");
    end
    if (monitors_on && cfg_ready === 1'b1 && datapath_out_of_reset !== 1'b1) begin
      check(1'b0, "cfg_ready high while the sequencer is in reset");
    end
    if (monitors_on && cfg_ready === 1'b1 && cfg_ready_before !== 1'b1) begin
      check({cfg_leak, cfg_shift, cfg_bank} === {expected_leak, expected_shift, expected_bank},
            $sformatf("cfg_ready rose with leak %h shift %0d bank %b, registers hold %h %0d %b",
                      cfg_leak, cfg_shift, cfg_bank, expected_leak, expected_shift, expected_bank));
    end
    link_reset_before = !(clk_rst_n === 1'b1 && pclk_rst_in_clk_n === 1'b1);
    cfg_ready_before = cfg_ready;
  end

  // apb_pready only in the last access cycle, apb_pslverr only with it
  always @(posedge pclk) begin
    if (monitors_on && pclk_rst_n === 1'b1) begin
      if (apb_pready !== 1'b0 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
        check(1'b0, "apb_pready outside an access cycle");
      end
      if (apb_pslverr !== 1'b0 && apb_pready !== 1'b1) begin
        check(1'b0, "apb_pslverr without apb_pready");
      end
    end
  end

  // STATUS[0] rises within the stated time after the last reset pin rises
  always @(posedge u_apb.u_pclk_side.datapath_ready) begin
    if (monitors_on) begin
      check($realtime - last_release <= READY_AFTER_RELEASE,
            $sformatf("datapath ready %0.1f ns after the last reset release", $realtime - last_release));
      if ($realtime - last_release > max_ready_delay) begin
        max_ready_delay = $realtime - last_release;
      end
    end
  end

  always @(posedge pclk) begin
    last_pclk_edge = $realtime;
  end

  // Held data of the crossing: the command is stable at every clk edge while
  // the request is high, and the response at every pclk edge while the
  // acknowledge is high
  logic        request_before;
  logic [36:0] command_held;
  logic        acknowledge_before;
  logic [24:0] response_held;

  // Four-phase order: the command is loaded an edge before the request rises,
  // the response an edge before the acknowledge rises, and the APB side takes
  // a response only from an acknowledge raised for its present request
  logic        request_seen_before;
  logic [36:0] command_before;
  logic        acknowledge_seen_before;
  logic [24:0] response_before;
  realtime     request_rise;
  realtime     acknowledge_rise;

  // Request raised on the pclk edge that puts the pclk half in reset
  // An rst_n pulse that ends before the first pclk edge after its fall lets the clk half leave reset first, and a
  // command loaded before the fall then raises its request on that edge. The clk half takes and runs it, before
  // any bundle, and acknowledges after the reset has cleared the request (specification, Order of events at
  // release), so the two rules below exempt that one command.
  always @(posedge pclk) begin
    request_before_edge = u_apb.request;
    link_reset_before_edge = clk_rst_in_pclk_n;
    #(CLK_PERIOD / 8);
    if (u_apb.request === 1'b1 && request_before_edge === 1'b0) begin
      request_at_link_reset = clk_rst_in_pclk_n === 1'b0 && link_reset_before_edge === 1'b1;
    end
  end

  always @(posedge u_apb.request) begin
    request_rise = $realtime;
  end

  always @(posedge u_apb.acknowledge) begin
    acknowledge_rise = $realtime;
    if (monitors_on && u_apb.request !== 1'b1 && !request_at_link_reset) begin
      check(1'b0, "acknowledge raised without a request");
    end
    request_at_link_reset = 1'b0;
  end

  always @(posedge pclk) begin
    if (monitors_on && u_apb.request === 1'b1 && request_seen_before === 1'b0) begin
      check({u_apb.command_config, u_apb.command_tap, u_apb.command_write, u_apb.command_index,
             u_apb.command_data} === command_before, "command loaded with the request");
    end
    if (monitors_on && u_apb.u_pclk_side.response_arrives === 1'b1) begin
      check(acknowledge_rise > request_rise, "response taken from an acknowledge older than the request");
    end
    request_seen_before = u_apb.request;
    command_before = {u_apb.command_config, u_apb.command_tap, u_apb.command_write, u_apb.command_index,
                      u_apb.command_data};
  end

  always @(posedge clk) begin
    if (monitors_on && u_apb.acknowledge === 1'b1 && acknowledge_seen_before === 1'b0) begin
      check({u_apb.response_data, u_apb.response_error} === response_before, "response loaded with the acknowledge");
    end
    acknowledge_seen_before = u_apb.acknowledge;
    response_before = {u_apb.response_data, u_apb.response_error};
  end

  always @(posedge clk) begin
    if (monitors_on && request_before === 1'b1 && u_apb.request === 1'b1 && clk_rst_in_pclk_n === 1'b1 && pclk_rst_n === 1'b1) begin
      if ({u_apb.command_config, u_apb.command_tap, u_apb.command_write, u_apb.command_index,
           u_apb.command_data} !== command_held) begin
        check(1'b0, "command changed while the request was high");
      end
    end
    request_before = u_apb.request;
    command_held = {u_apb.command_config, u_apb.command_tap, u_apb.command_write, u_apb.command_index,
                    u_apb.command_data};
  end

  always @(posedge pclk) begin
    if (monitors_on && acknowledge_before === 1'b1 && u_apb.acknowledge === 1'b1) begin
      if ({u_apb.response_data, u_apb.response_error} !== response_held) begin
        check(1'b0, "response changed while the acknowledge was high");
      end
    end
    acknowledge_before = u_apb.acknowledge;
    response_held = {u_apb.response_data, u_apb.response_error};
  end

  // The clk side reports up only with no tap access left running
  always @(posedge u_apb.u_clk_side.clk_up) begin
    if (monitors_on) begin
      check(tap_req === 1'b0, "clk side up while a tap access runs");
    end
  end

  // ---------------------------------------------------------------------------
  // APB master

  task automatic next_pclk();
    @(posedge pclk);
    #(APB_SKEW);
  endtask

  // Starts in the cycle it is called in, which must begin at a pclk edge
  task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int waits);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    next_pclk();
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits >= HANG_LIMIT) begin
        check(1'b0, $sformatf("transfer to %h hangs", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #(APB_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom());
    apb_paddr = 13'($urandom());
    apb_pwdata = $urandom();
  endtask

  function automatic int remote_waits(input logic [12:0] address, input bit after_bundle);
    int latency;

    latency = address[12] ? tap_latency_max + 2 : 0;
    return 6 + int'($ceil((6 + latency) * CLK_PERIOD / PCLK_PERIOD)) + (after_bundle ? BUNDLE_WAITS : 0);
  endfunction

  function automatic bit clk_side(input logic [12:0] address);
    return address[12] || address[11:2] == 10'd4 || address[11:2] == 10'd5;
  endfunction

  function automatic void note_waits(input logic [12:0] address, input int waits);
    if (clk_side(address)) begin
      if (waits > max_remote_waits) begin
        max_remote_waits = waits;
      end
    end else if (waits > max_local_waits) begin
      max_local_waits = waits;
    end
  endfunction

  task automatic apb_read(input logic [12:0] address, input logic [31:0] expected, input logic expected_error,
                          input int wait_limit);
    logic [31:0] read_data;
    logic        error;
    int          waits;

    apb_transfer(1'b0, address, $urandom(), read_data, error, waits);
    note_waits(address, waits);
    check(error === expected_error, $sformatf("read %h: pslverr %b, expected %b", address, error, expected_error));
    if (!expected_error) begin
      check(read_data === expected, $sformatf("read %h: %h, expected %h", address, read_data, expected));
    end
    check(waits <= wait_limit, $sformatf("read %h: %0d wait states, limit %0d", address, waits, wait_limit));
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data, input logic expected_error,
                           input int wait_limit);
    logic [31:0] read_data;
    logic        error;
    int          waits;

    apb_transfer(1'b1, address, data, read_data, error, waits);
    note_waits(address, waits);
    check(error === expected_error, $sformatf("write %h: pslverr %b, expected %b", address, error, expected_error));
    check(waits <= wait_limit, $sformatf("write %h: %0d wait states, limit %0d", address, waits, wait_limit));
  endtask

  // Write a configuration register and keep the bench's copy
  task automatic set_config(input logic [12:0] address, input logic [31:0] data);
    apb_write(address, data, 1'b0, LOCAL_WAITS);
    case (address)
      LEAK: expected_leak = data[11:0];
      SHIFT: expected_shift = data[3:0];
      default: expected_bank = data[0];
    endcase
  endtask

  // The same, then wait for the clk side to show it
  task automatic write_config(input logic [12:0] address, input logic [31:0] data);
    realtime start;

    set_config(address, data);
    start = $realtime - APB_SKEW;
    while ({cfg_leak, cfg_shift, cfg_bank} !== {expected_leak, expected_shift, expected_bank}
           && $realtime - start <= CONFIG_WINDOW) begin
      @(posedge clk);
    end
    check({cfg_leak, cfg_shift, cfg_bank} === {expected_leak, expected_shift, expected_bank},
          $sformatf("configuration not in the clk domain %0.1f ns after the write to %h", CONFIG_WINDOW, address));
    if ($realtime - start > max_config_delay) begin
      max_config_delay = $realtime - start;
    end
    next_pclk();
  endtask

  task automatic wait_ready();
    logic [31:0] read_data;
    logic        error;
    int          waits;
    int          polls;

    polls = 0;
    do begin
      apb_transfer(1'b0, STATUS, 0, read_data, error, waits);
      polls++;
    end while (read_data[0] !== 1'b1 && polls < 100);
    check(read_data[0] === 1'b1 && error === 1'b0, "STATUS never shows the datapath ready");
  endtask

  function automatic void reset_registers();
    expected_leak = 12'd0;
    expected_shift = 4'd8;
    expected_bank = 1'b0;
  endfunction

  task automatic pulse_reset(input reset_kind_t kind, input realtime width);
    case (kind)
      RESET_CLK: begin
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
      RESET_PCLK: begin
        presetn = 1'b0;
        reset_registers();
        #(width);
        presetn = 1'b1;
      end
      // rst_n at its own minimum, somewhere inside the presetn pulse
      default: begin
        realtime start;

        start = $urandom_range(1000) * (width - RST_N_MIN) / 1000.0;
        presetn = 1'b0;
        reset_registers();
        #(start);
        rst_n = 1'b0;
        #(RST_N_MIN);
        rst_n = 1'b1;
        #(width - start - RST_N_MIN);
        presetn = 1'b1;
      end
    endcase
    last_release = $realtime;
  endtask

  function automatic realtime minimum_length(input reset_kind_t kind);
    return kind == RESET_CLK ? RST_N_MIN : PRESETN_MIN;
  endfunction

  function automatic logic [12:0] tap_address(input int index);
    return TAP + 13'(4 * index);
  endfunction

  function automatic int valid_tap_index();
    int index;

    index = $urandom_range(1023);
    if (index[6:4] == 3'b111) begin
      index[6] = 1'b0;
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_power_up();
    logic [31:0] read_data;
    logic        error;
    int          waits;

    // Both resets low from the start, released in either order
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_registers();
    #(200.0 + $urandom_range(100));
    if ($urandom_range(1)) begin
      presetn = 1'b1;
      #($urandom_range(50));
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      #($urandom_range(50));
      presetn = 1'b1;
    end
    last_release = $realtime;

    // First cycle after the release. A setup cycle still inside the
    // synchronizer's release costs one wait state.
    next_pclk();
    apb_transfer(1'b0, BUSY, 0, read_data, error, waits);
    check(error === 1'b1, "clk-side access in the first cycle after power-up");
    check(waits <= 2, $sformatf("first transfer after power-up took %0d wait states", waits));
    apb_read(SHIFT, 32'd8, 1'b0, LOCAL_WAITS);
    wait_ready();
  endtask

  task automatic test_reset_values();
    apb_read(LEAK, 32'd0, 1'b0, LOCAL_WAITS);
    apb_read(SHIFT, 32'd8, 1'b0, LOCAL_WAITS);
    apb_read(BANK, 32'd0, 1'b0, LOCAL_WAITS);
    apb_read(STATUS, 32'd1, 1'b0, LOCAL_WAITS);
    apb_read(LATENCY, 32'd0, 1'b0, remote_waits(LATENCY, 1'b1));
    check({cfg_leak, cfg_shift, cfg_bank} === {12'd0, 4'd8, 1'b0}, "clk-side reset values");
  endtask

  task automatic test_registers();
    logic [31:0] value;

    for (int i = 0; i < 8; i++) begin
      value = $urandom();
      write_config(LEAK, value);
      apb_read(LEAK, {20'd0, value[11:0]}, 1'b0, LOCAL_WAITS);
      value = $urandom();
      value[3:0] = 4'($urandom_range(13));
      write_config(SHIFT, value);
      apb_read(SHIFT, {28'd0, value[3:0]}, 1'b0, LOCAL_WAITS);
      value = $urandom();
      write_config(BANK, value);
      apb_read(BANK, {31'd0, value[0]}, 1'b0, LOCAL_WAITS);
    end

    // Read-only registers of the clk side
    for (int i = 0; i < 4; i++) begin
      bank_busy = 2'($urandom());
      pass_latency = 8'($urandom());
      apb_read(BUSY, {30'd0, bank_busy}, 1'b0, remote_waits(BUSY, i == 0));
      apb_read(LATENCY, {24'd0, pass_latency}, 1'b0, remote_waits(LATENCY, 1'b0));
    end
    bank_busy = 2'b01;

    // Byte address bits 1:0 are ignored
    apb_read(LEAK + 13'd3, {20'd0, expected_leak}, 1'b0, LOCAL_WAITS);
    apb_read(STATUS + 13'd1, 32'd1, 1'b0, LOCAL_WAITS);
  endtask

  task automatic test_shift_range();
    write_config(SHIFT, 32'd13);
    apb_write(SHIFT, 32'd14, 1'b1, LOCAL_WAITS);
    apb_read(SHIFT, 32'd13, 1'b0, LOCAL_WAITS);
    apb_write(SHIFT, 32'd15, 1'b1, LOCAL_WAITS);
    apb_read(SHIFT, 32'd13, 1'b0, LOCAL_WAITS);
    apb_write(SHIFT, 32'hffff_fffe, 1'b1, LOCAL_WAITS);
    apb_read(SHIFT, 32'd13, 1'b0, LOCAL_WAITS);
    write_config(SHIFT, 32'hffff_fff0);
    apb_read(SHIFT, 32'd0, 1'b0, LOCAL_WAITS);
    check(cfg_shift === 4'd0, "clk-side SHIFT after the refused writes");
    write_config(SHIFT, 32'd8);
  endtask

  task automatic test_errors();
    logic [12:0] unmapped [6];
    int          requests;
    logic [31:0] leak_before;

    unmapped = '{13'h018, 13'h01C, 13'h020, 13'h07C, 13'h800, 13'hFFC};
    requests = tap_requests;
    leak_before = {20'd0, expected_leak};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], 0, 1'b1, LOCAL_WAITS);
      apb_write(unmapped[i], $urandom(), 1'b1, LOCAL_WAITS);
    end
    apb_write(STATUS, 32'd0, 1'b1, LOCAL_WAITS);
    apb_write(BUSY, 32'd0, 1'b1, LOCAL_WAITS);
    apb_write(LATENCY, 32'd0, 1'b1, LOCAL_WAITS);
    apb_read(LEAK, leak_before, 1'b0, LOCAL_WAITS);
    apb_read(STATUS, 32'd1, 1'b0, LOCAL_WAITS);

    // Subcarriers 112 to 127 end at once and never reach the tap port
    for (int i = 0; i < 16; i++) begin
      int index;

      index = $urandom_range(1023);
      index[6:4] = 3'b111;
      if (i[0]) begin
        apb_read(tap_address(index), 0, 1'b1, LOCAL_WAITS);
      end else begin
        apb_write(tap_address(index), $urandom(), 1'b1, LOCAL_WAITS);
      end
    end
    check(tap_requests == requests, "a refused access reached the tap port");
  endtask

  task automatic test_taps();
    int          index;
    logic [23:0] value;
    logic [23:0] stored;

    for (int i = 0; i < 40; i++) begin
      bank_busy = 2'($urandom());
      index = valid_tap_index();
      value = 24'($urandom());
      stored = tap_table[index];
      if ($urandom_range(1)) begin
        apb_write(tap_address(index), {8'($urandom()), value}, bank_busy[index[8]], remote_waits(TAP, 1'b0));
        check(tap_table[index] === (bank_busy[index[8]] ? stored : value),
              $sformatf("tap %0d after a write to a %s bank", index, bank_busy[index[8]] ? "busy" : "free"));
      end
      index = valid_tap_index();
      apb_read(tap_address(index), {8'd0, tap_table[index]}, 1'b0, remote_waits(TAP, 1'b0));
    end
    bank_busy = 2'b01;
  endtask

  // Back-to-back configuration writes meet a bundle in flight
  task automatic test_config_crossing();
    for (int i = 0; i < 6; i++) begin
      set_config(LEAK, $urandom());
      set_config(BANK, $urandom());
      write_config(LEAK, $urandom());
      apb_read(LEAK, {20'd0, expected_leak}, 1'b0, LOCAL_WAITS);
      apb_read(BANK, {31'd0, expected_bank}, 1'b0, LOCAL_WAITS);
    end

    // Bursts of writes, so that some write lands on the edge that launches
    // the bundle before it
    for (int burst = 0; burst < 24; burst++) begin
      int count;

      count = $urandom_range(8, 1);
      for (int i = 1; i < count; i++) begin
        case ($urandom_range(2))
          0: set_config(LEAK, $urandom());
          1: set_config(SHIFT, 32'($urandom_range(13)));
          default: set_config(BANK, $urandom());
        endcase
      end
      case ($urandom_range(2))
        0: write_config(LEAK, $urandom());
        1: write_config(SHIFT, 32'($urandom_range(13)));
        default: write_config(BANK, $urandom());
      endcase
    end

    // A clk-side access right behind a configuration write waits for the
    // bundle, and a tap write behind a BANK write is checked against the new bank
    for (int i = 0; i < 6; i++) begin
      set_config(SHIFT, 32'($urandom_range(13)));
      apb_read(LATENCY, {24'd0, pass_latency}, 1'b0, remote_waits(LATENCY, 1'b1));
      check(cfg_shift === expected_shift, "LATENCY answered before the SHIFT bundle arrived");
    end
    tap_latency_min = TAP_LATENCY_SLOW;
    tap_latency_max = TAP_LATENCY_SLOW;
    for (int i = 0; i < 8; i++) begin
      int index;

      set_config(LEAK, $urandom());
      index = valid_tap_index();
      apb_read(tap_address(index), {8'd0, tap_table[index]}, 1'b0, remote_waits(TAP, 1'b1));
    end
    tap_latency_min = 1;
    tap_latency_max = TAP_LATENCY_FAST;
    for (int i = 0; i < 6; i++) begin
      int index;

      set_config(BANK, 32'(i & 1));
      bank_busy = 2'b00;
      index = valid_tap_index();
      apb_write(tap_address(index), $urandom(), 1'b0, remote_waits(TAP, 1'b1));
      check(tap_bank_seen === expected_bank, "tap write reached the port before the BANK bundle");
    end
    bank_busy = 2'b01;
  endtask

  // One reset alone or both, at the minimum length, between accesses
  task automatic test_reset_alone(input reset_kind_t kind);
    logic [11:0] leak;

    write_config(LEAK, 32'($urandom()) | 32'h1);
    write_config(SHIFT, 32'($urandom_range(13)));
    write_config(BANK, 32'd1);
    leak = expected_leak;
    pulse_reset(kind, minimum_length(kind));

    // The first cycle after the pin rises
    next_pclk();
    if (kind == RESET_CLK) begin
      apb_read(LEAK, {20'd0, leak}, 1'b0, LOCAL_WAITS);
      apb_read(STATUS, 32'd0, 1'b0, LOCAL_WAITS);
      apb_read(BUSY, 0, 1'b1, LOCAL_WAITS);
    end else begin
      apb_read(TAP, 0, 1'b1, 2);
      apb_read(LEAK, 32'd0, 1'b0, LOCAL_WAITS);
      if (kind == RESET_PCLK) begin
        check(datapath_out_of_reset === 1'b1, "presetn alone leaves the sequencer running");
      end
    end
    wait_ready();
    check({cfg_leak, cfg_shift, cfg_bank} === {expected_leak, expected_shift, expected_bank},
          "configuration after the reset");
    apb_read(tap_address(5), {8'd0, tap_table[5]}, 1'b0, remote_waits(TAP, 1'b1));
  endtask

  // A clk-side access pending while an rst_n pulse of minimum length falls
  // between two pclk edges
  task automatic test_pulse_between_edges();
    logic [31:0] read_data;
    logic        error;
    int          waits;
    realtime     start;

    tap_latency_min = TAP_LATENCY_SLOW;
    tap_latency_max = TAP_LATENCY_SLOW;
    for (int i = 0; i < 4; i++) begin
      next_pclk();
      fork
        apb_transfer(1'b0, tap_address(valid_tap_index()), 0, read_data, error, waits);
        begin
          wait (u_apb.request === 1'b1);
          @(posedge pclk);
          #(0.5 + i);
          start = $realtime;
          pulse_reset(RESET_CLK, RST_N_MIN);
          check(last_pclk_edge < start, "the rst_n pulse was not between two pclk edges");
        end
      join
      check(error === 1'b1, "access pending across an rst_n pulse ends with pslverr");
      wait_ready();
    end
    tap_latency_min = 1;
    tap_latency_max = TAP_LATENCY_FAST;
  endtask

  // The reset placed at every point of a clk-side transfer, in steps that
  // walk across both clocks' phases
  task automatic test_reset_sweep(input reset_kind_t kind, input int latency);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    int          index;
    bit          write;
    logic [23:0] value;
    logic [23:0] stored;
    realtime     offset;
    int          completed;
    int          refused;

    completed = 0;
    refused = 0;
    tap_latency_max = latency;
    for (offset = 0.0; offset < 180.0; offset += 2.3) begin
      wait_ready();
      index = valid_tap_index();
      write = 1'($urandom());
      value = 24'($urandom());
      stored = tap_table[index];
      bank_busy = 2'($urandom());
      fork
        apb_transfer(write, tap_address(index), {8'd0, value}, read_data, error, waits);
        begin
          #(offset);
          pulse_reset(kind, minimum_length(kind));
        end
      join
      if (!error) begin
        completed++;
        if (write) begin
          check(tap_table[index] === value && !bank_busy[index[8]], "tap write reported done");
        end else begin
          check(read_data === {8'd0, tap_table[index]}, "tap read reported done");
        end
      end else if (write) begin
        check(tap_table[index] === stored || tap_table[index] === value, "tap write ended with an error");
      end
      if (error && !(write && bank_busy[index[8]])) begin
        refused++;
      end
      bank_busy = 2'b01;
      wait (rst_n === 1'b1 && presetn === 1'b1);
      next_pclk();
    end
    $display("reset sweep %s, tap latency up to %0d: %0d transfers completed, %0d ended by the reset",
             kind.name(), latency, completed, refused);
    check(completed > 0 && refused > 0, "the sweep missed the transfer");
    wait_ready();
    apb_read(tap_address(7), {8'd0, tap_table[7]}, 1'b0, remote_waits(TAP, 1'b1));
    tap_latency_max = TAP_LATENCY_FAST;
  endtask

  // presetn alone while the sequencer holds a tap access: the access must run
  // to its acknowledge, and the clk side waits for it before reporting up
  task automatic test_presetn_during_tap();
    logic [31:0] read_data;
    logic        error;
    int          waits;
    int          requests;

    tap_latency_min = 150;
    tap_latency_max = 150;
    requests = tap_requests;
    fork
      apb_transfer(1'b0, tap_address(9), 0, read_data, error, waits);
      begin
        wait (tap_req === 1'b1);
        pulse_reset(RESET_PCLK, PRESETN_MIN);
      end
    join
    check(error === 1'b1, "access across presetn ends with pslverr");
    wait (tap_req === 1'b0);
    last_release = $realtime;
    tap_latency_min = 1;
    tap_latency_max = TAP_LATENCY_FAST;
    wait_ready();
    apb_read(tap_address(9), {8'd0, tap_table[9]}, 1'b0, remote_waits(TAP, 1'b1));
    check(tap_requests == requests + 2, "tap requests across presetn");
  endtask

  // presetn around a tap command's capture. The clk half takes presetn on the
  // first clk edge after the pin falls. A command captured on that edge must
  // not start, since the APB side is already being reset, and one captured
  // on the edge before it starts and runs to tap_ack.
  task automatic test_presetn_at_capture();
    logic [31:0] read_data;
    logic        error;
    int          waits;
    int          requests;

    for (int i = 0; i < 8; i++) begin
      requests = tap_requests;
      fork
        apb_transfer(1'b1, tap_address(valid_tap_index()), $urandom(), read_data, error, waits);
        begin
          if (i < 4) begin
            @(posedge u_apb.u_clk_side.request_seen);
          end else begin
            @(posedge u_apb.u_clk_side.captured);
          end
          #(CLK_PERIOD * (0.2 + 0.2 * (i % 4)));
          pulse_reset(RESET_PCLK, PRESETN_MIN);
        end
      join
      check(error === 1'b1, "access across presetn ends with pslverr");
      if (i < 4) begin
        check(tap_requests == requests, "a tap access started after presetn");
      end else begin
        check(tap_requests == requests + 1, "a tap access captured before presetn did not start");
      end
      next_pclk();
      wait_ready();
    end
  endtask

  // A sequencer that stays in reset long after the bundle has arrived: STATUS
  // and cfg_ready wait for it, and clk-side accesses end with an error
  task automatic test_slow_datapath();
    int requests;

    requests = tap_requests;
    pulse_reset(RESET_CLK, RST_N_MIN);
    pipeline_hold = 1'b1;
    next_pclk();
    repeat (30) begin
      apb_read(STATUS, 32'd0, 1'b0, LOCAL_WAITS);
      apb_read(tap_address(3), 0, 1'b1, LOCAL_WAITS);
    end
    check(u_apb.u_clk_side.received === 1'b1, "bundle received while the sequencer is in reset");
    check(cfg_ready === 1'b0 && tap_requests == requests, "cfg_ready or a tap access while the sequencer is in reset");
    pipeline_hold = 1'b0;
    last_release = $realtime;
    wait_ready();
    apb_read(tap_address(3), {8'd0, tap_table[3]}, 1'b0, remote_waits(TAP, 1'b1));
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    checks = 0;
    failures = 0;
    tap_requests = 0;
    monitors_on = 1'b0;
    last_release = 0.0;
    last_pclk_edge = 0.0;
    max_local_waits = 0;
    max_remote_waits = 0;
    max_config_delay = 0.0;
    max_ready_delay = 0.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 13'd0;
    apb_pwdata = 32'd0;

    fork
      test_power_up();
      #(50.0) monitors_on = 1'b1;
    join
    test_reset_values();
    test_registers();
    test_shift_range();
    test_errors();
    test_taps();
    test_config_crossing();
    test_reset_alone(RESET_CLK);
    test_reset_alone(RESET_PCLK);
    test_reset_alone(RESET_BOTH);
    test_pulse_between_edges();
    test_reset_sweep(RESET_CLK, TAP_LATENCY_FAST);
    test_reset_sweep(RESET_CLK, TAP_LATENCY_SLOW);
    test_reset_sweep(RESET_PCLK, TAP_LATENCY_FAST);
    test_reset_sweep(RESET_BOTH, TAP_LATENCY_SLOW);
    test_presetn_during_tap();
    test_presetn_at_capture();
    test_slow_datapath();
    test_registers();
    test_taps();

    $display("FIGURE apb_local_waits %0d", max_local_waits);
    $display("FIGURE apb_remote_waits %0d", max_remote_waits);
    $display("FIGURE config_window_ns %0.2f", max_config_delay);
    $display("FIGURE ready_after_release_ns %0.2f", max_ready_delay);
    $display("apb: %0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $error("%0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "watchdog: the bench did not finish");
  end

endmodule
