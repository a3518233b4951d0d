// APB register block, split into its pclk and clk halves
module bic_apb (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        clk_rst_in_pclk_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        pclk_rst_in_clk_n,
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
  input  logic [7:0]  pass_latency,
  input  logic        scan_en
);

  logic        request;
  logic        command_config;
  logic        command_tap;
  logic        command_write;
  logic [9:0]  command_index;
  logic [23:0] command_data;
  logic        acknowledge;
  logic        clk_up;
  logic [23:0] response_data;
  logic        response_error;

  bic_apb_pclk u_pclk_side (
    .pclk             (pclk),
    .pclk_rst_n       (pclk_rst_n),
    .clk_rst_in_pclk_n(clk_rst_in_pclk_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .request          (request),
    .command_config   (command_config),
    .command_tap      (command_tap),
    .command_write    (command_write),
    .command_index    (command_index),
    .command_data     (command_data),
    .acknowledge      (acknowledge),
    .clk_up           (clk_up),
    .clk_ready        (cfg_ready),
    .response_data    (response_data),
    .response_error   (response_error)
  );

  bic_apb_clk u_clk_side (
    .clk                  (clk),
    .clk_rst_n            (clk_rst_n),
    .pclk_rst_in_clk_n    (pclk_rst_in_clk_n),
    .scan_en              (scan_en),
    .request              (request),
    .command_config       (command_config),
    .command_tap          (command_tap),
    .command_write        (command_write),
    .command_index        (command_index),
    .command_data         (command_data),
    .acknowledge          (acknowledge),
    .clk_up               (clk_up),
    .response_data        (response_data),
    .response_error       (response_error),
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
    .pass_latency         (pass_latency)
  );

endmodule
