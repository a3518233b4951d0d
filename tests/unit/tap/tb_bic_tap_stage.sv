// Tap read through bic_tap_stage with the index held (run hold) or changed in the cycle before the read
// data is taken (run change), which a_index_held must report
module tb_bic_tap_stage;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tap_req = 1'b0;
  logic [9:0]   tap_index = 10'h085;
  logic         tap_ack;
  logic [23:0]  tap_rdata;
  logic         tap_error;
  logic         tap_access;
  logic         tap_access_write;
  logic [3:0]   tap_select;
  logic [5:0]   tap_address;
  logic [383:0] tap_write_data;
  logic [767:0] tap_read_data;
  string        test_name;
  int           cycle = 0;

  always #1 clk = ~clk;

  bic_tap_stage dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tap_req         (tap_req),
    .tap_write       (1'b0),
    .tap_index       (tap_index),
    .tap_wdata       (24'd0),
    .tap_ack         (tap_ack),
    .tap_rdata       (tap_rdata),
    .tap_error       (tap_error),
    .bank_busy       (2'b00),
    .slot_next       (1'b1),
    .tap_access      (tap_access),
    .tap_access_write(tap_access_write),
    .tap_select      (tap_select),
    .tap_address     (tap_address),
    .tap_write_data  (tap_write_data),
    .tap_read_data   (tap_read_data)
  );

  for (genvar w = 0; w < 32; w++) begin : g_words
    assign tap_read_data[24*w +: 24] = 24'h100000 + 24'(w);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "hold";
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    tap_req <= 1'b1;
    // IDLE, READING, CAPTURE, RETURNING: the run change moves the index in CAPTURE
    repeat (3) @(posedge clk);
    if (test_name == "change") tap_index <= 10'h081;
    wait (tap_ack);
    @(posedge clk);
    tap_req <= 1'b0;
    repeat (3) @(posedge clk);
    $display("TAP %s done, rdata %h", test_name, tap_rdata);
    $finish;
  end

  initial begin
    #1000;
    $error("watchdog");
    $finish;
  end
endmodule
