// clk side of the register block. A command from the APB side is captured when
// its synchronized request is seen, then either loads the configuration, reads
// BUSY or LATENCY, or runs one access on the sequencer's tap port. The response
// is loaded a cycle before the acknowledge rises and held until the next
// command. After a reset we take commands only once the request synchronizer
// has filled and shows the request low, so a request left from before the
// reset is never taken for a new one.
module bic_apb_clk (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        pclk_rst_in_clk_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        command_config,
  input  logic        command_tap,
  input  logic        command_write,
  input  logic [9:0]  command_index,
  input  logic [23:0] command_data,
  output logic        acknowledge,
  output logic        clk_up,
  output logic [23:0] response_data,
  output logic        response_error,

  input  logic        datapath_out_of_reset,
  output logic        cfg_ready,
  output logic [11:0] cfg_leak,
  output logic [3:0]  cfg_shift,
  output logic        cfg_bank,

  output logic        tap_req,
  output logic        tap_write,
  output logic [9:0]  tap_index,
  output logic [23:0] tap_wdata,
  input  logic        tap_ack,
  input  logic [23:0] tap_rdata,
  input  logic        tap_error,
  input  logic [1:0]  bank_busy,
  input  logic [7:0]  pass_latency
);

  logic        link_rst_n;
  logic        request_seen;
  logic [1:0]  settle;

  logic        capture;
  logic        captured;
  logic        tap_waiting;
  logic        responding;
  logic        received;

  logic        command_clk;
  logic        command_config_q;
  logic        command_tap_q;
  logic        command_write_q;
  logic [9:0]  command_index_q;
  logic [23:0] command_data_q;

  logic        load_config;
  logic        config_clk;
  logic        load_response;
  logic        response_clk;

  // The handshake half is cleared by either reset
  assign link_rst_n = clk_rst_n & pclk_rst_in_clk_n;

  bic_sync u_request_sync (
    .clk  (clk),
    .rst_n(link_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // Start-up. The synchronizer reads low for two cycles after a reset whatever
  // the request is, so we wait for it to fill. A tap access left running by
  // presetn alone must also finish first.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      clk_up <= 1'b0;
    end else if (settle[1] & ~request_seen & ~tap_req) begin
      clk_up <= 1'b1;
    end
  end

  // Command sequence
  assign capture = clk_up & request_seen & ~captured & ~tap_waiting & ~responding & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      captured <= 1'b0;
      tap_waiting <= 1'b0;
      responding <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      captured <= capture;
      if (captured & command_tap_q) begin
        tap_waiting <= 1'b1;
      end else if (tap_ack) begin
        tap_waiting <= 1'b0;
      end
      responding <= (captured & ~command_tap_q) | (tap_waiting & tap_ack);
      if (responding) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  bic_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_config_q <= command_config;
    command_tap_q <= command_tap & ~command_config;
    command_write_q <= command_write;
    command_index_q <= command_index;
    command_data_q <= command_data;
  end

  // Configuration
  assign load_config = captured & command_config_q;

  bic_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (load_config | ~link_rst_n),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!link_rst_n) begin
      cfg_leak <= 12'd0;
      cfg_shift <= 4'd8;
      cfg_bank <= 1'b0;
    end else begin
      cfg_leak <= command_data_q[11:0];
      cfg_shift <= command_data_q[15:12];
      cfg_bank <= command_data_q[16];
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      received <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      if (load_config) begin
        received <= 1'b1;
      end
      cfg_ready <= received & datapath_out_of_reset;
    end
  end

  // Tap port. The request belongs to the sequencer's reset alone, so presetn
  // never withdraws an access that the sequencer has not acknowledged. A
  // command captured just before presetn arrived does not start.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      tap_req <= 1'b0;
    end else if (link_rst_n & captured & command_tap_q) begin
      tap_req <= 1'b1;
    end else if (tap_ack) begin
      tap_req <= 1'b0;
    end
  end

  assign tap_write = command_write_q;
  assign tap_index = command_index_q;
  assign tap_wdata = command_data_q;

  // Response
  assign load_response = (captured & ~command_tap_q) | (tap_waiting & tap_ack);

  bic_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (load_response),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (tap_waiting) begin
      response_data <= tap_rdata;
      response_error <= tap_error;
    end else if (command_index_q[0]) begin
      response_data <= {16'd0, pass_latency};
      response_error <= 1'b0;
    end else begin
      response_data <= {22'd0, bank_busy};
      response_error <= 1'b0;
    end
  end

endmodule
