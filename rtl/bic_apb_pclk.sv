// APB side of the register block. LEAK, SHIFT, BANK and STATUS answer at the
// setup edge with no wait state. BUSY, LATENCY and TAP go to the clk side as a
// command over a four-phase request/acknowledge handshake, with the command
// loaded one cycle before the request rises and held until the acknowledge
// falls. The configuration bundle uses the same channel after every write to
// LEAK, SHIFT or BANK and after every reset of either domain.
module bic_apb_pclk (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        clk_rst_in_pclk_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        command_config,
  output logic        command_tap,
  output logic        command_write,
  output logic [9:0]  command_index,
  output logic [23:0] command_data,
  input  logic        acknowledge,
  input  logic        clk_up,
  input  logic        clk_ready,
  input  logic [23:0] response_data,
  input  logic        response_error
);

  logic           link_rst_n;
  logic           acknowledge_seen;
  logic           clk_up_seen;
  logic           datapath_ready;

  logic [11:0]    leak;
  logic [3:0]     shift;
  logic           bank;

  logic           setup;
  logic           waiting;
  logic           decode;
  logic           register_space;
  logic           select_leak;
  logic           select_shift;
  logic           select_bank;
  logic           select_status;
  logic           select_busy;
  logic           select_latency;
  logic           select_tap;
  logic           mapped;
  logic           read_only;
  logic           clk_side;
  logic           shift_out_of_range;
  logic           subcarrier_out_of_range;
  logic           immediate_error;
  logic           forward;
  logic           write_leak;
  logic           write_shift;
  logic           write_bank;
  logic           config_written;
  logic [23:0]    local_read;

  logic           loaded;
  logic           config_dirty;
  logic           launch;
  logic           response_arrives;

  logic           respond_local;
  logic           respond_remote;
  logic           register_clk;
  logic           prdata_clk;
  logic           command_clk;
  logic [23:0]    prdata_q;
  logic           pready_q;
  logic           pslverr_q;

  // The handshake half is cleared by either reset, the registers by presetn only
  assign link_rst_n = pclk_rst_n & clk_rst_in_pclk_n;

  // Flags from the clk side
  bic_sync u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(link_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  bic_sync u_clk_up_sync (
    .clk  (pclk),
    .rst_n(link_rst_n),
    .d    (clk_up),
    .q    (clk_up_seen)
  );

  bic_sync u_ready_sync (
    .clk  (pclk),
    .rst_n(link_rst_n),
    .d    (clk_ready),
    .q    (datapath_ready)
  );

  // A transfer is decoded at its setup edge and again while it waits. Only a
  // clk-side access waits, unless the setup edge fell in reset. A clk-side
  // access whose command a reset cleared ends with an error, because the
  // reset also clears the ready flag.
  assign setup = apb_psel & ~apb_penable;
  assign waiting = apb_psel & apb_penable & ~pready_q;
  assign decode = setup | waiting;

  // Address decode, byte address bits 1:0 ignored
  assign register_space = ~apb_paddr[12] & (apb_paddr[11:5] == 7'd0);

  assign select_leak = register_space & (apb_paddr[4:2] == 3'd0);
  assign select_shift = register_space & (apb_paddr[4:2] == 3'd1);
  assign select_bank = register_space & (apb_paddr[4:2] == 3'd2);
  assign select_status = register_space & (apb_paddr[4:2] == 3'd3);
  assign select_busy = register_space & (apb_paddr[4:2] == 3'd4);
  assign select_latency = register_space & (apb_paddr[4:2] == 3'd5);
  assign select_tap = apb_paddr[12];

  assign mapped = select_leak | select_shift | select_bank | select_status | select_busy | select_latency
                  | select_tap;
  assign read_only = select_status | select_busy | select_latency;
  assign clk_side = select_busy | select_latency | select_tap;

  // SHIFT takes 0 to 13, and subcarriers 112 to 127 hold no tap
  assign shift_out_of_range = apb_pwdata[3:1] == 3'b111;
  assign subcarrier_out_of_range = apb_paddr[8:6] == 3'b111;

  assign immediate_error = ~mapped
                           | (apb_pwrite & read_only)
                           | (apb_pwrite & select_shift & shift_out_of_range)
                           | (select_tap & subcarrier_out_of_range)
                           | (clk_side & ~datapath_ready);
  assign forward = clk_side & ~immediate_error;

  assign write_leak = decode & apb_pwrite & select_leak;
  assign write_shift = decode & apb_pwrite & select_shift & ~shift_out_of_range;
  assign write_bank = decode & apb_pwrite & select_bank;
  assign config_written = write_leak | write_shift | write_bank;

  always_comb begin
    local_read = 24'd0;
    if (select_leak) begin
      local_read[11:0] = leak;
    end
    if (select_shift) begin
      local_read[3:0] = shift;
    end
    if (select_bank) begin
      local_read[0] = bank;
    end
    if (select_status) begin
      local_read[0] = datapath_ready;
    end
  end

  // Configuration registers
  bic_clock_gate u_register_gate (
    .clk        (pclk),
    .enable     (config_written | ~pclk_rst_n),
    .test_enable(scan_en),
    .gated_clk  (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!pclk_rst_n) begin
      leak <= 12'd0;
      shift <= 4'd8;
      bank <= 1'b0;
    end else begin
      if (write_leak) begin
        leak <= apb_pwdata[11:0];
      end
      if (write_shift) begin
        shift <= apb_pwdata[3:0];
      end
      if (write_bank) begin
        bank <= apb_pwdata[0];
      end
    end
  end

  // Channel to the clk side. The request rises the cycle after the command is
  // loaded and falls when the acknowledge is seen; a new command waits for the
  // acknowledge to fall.
  assign launch = ~loaded & ~request & ~acknowledge_seen & clk_up_seen & (config_dirty | (waiting & forward));
  assign response_arrives = request & acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (!link_rst_n) begin
      loaded <= 1'b0;
      request <= 1'b0;
    end else begin
      loaded <= launch;
      if (loaded) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  // A reset leaves the bundle to be sent, so the clk side never runs on values
  // that APB no longer reads back.
  always_ff @(posedge pclk) begin
    if (!link_rst_n) begin
      config_dirty <= 1'b1;
    end else if (config_written) begin
      config_dirty <= 1'b1;
    end else if (launch) begin
      config_dirty <= 1'b0;
    end
  end

  // The bundle goes before a waiting access. The access fields come straight
  // from the bus, which the master holds until apb_pready.
  bic_clock_gate u_command_gate (
    .clk        (pclk),
    .enable     (launch),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_config <= config_dirty;
    command_tap <= apb_paddr[12];
    command_write <= apb_pwrite;
    command_index <= apb_paddr[11:2];
    if (config_dirty) begin
      command_data <= {7'd0, bank, shift, leak};
    end else begin
      command_data <= apb_pwdata[23:0];
    end
  end

  // APB response
  assign respond_local = decode & ~forward;
  assign respond_remote = response_arrives & ~command_config;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= respond_local | respond_remote;
      pslverr_q <= (respond_local & immediate_error) | (respond_remote & response_error);
    end
  end

  bic_clock_gate u_prdata_gate (
    .clk        (pclk),
    .enable     (respond_local | respond_remote | ~pclk_rst_n),
    .test_enable(scan_en),
    .gated_clk  (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (!pclk_rst_n) begin
      prdata_q <= 24'd0;
    end else if (respond_remote) begin
      prdata_q <= response_data;
    end else begin
      prdata_q <= local_read;
    end
  end

  assign apb_prdata = {8'd0, prdata_q};
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

endmodule
