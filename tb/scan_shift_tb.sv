// Scan shift bench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 16384;
  localparam real PERIOD_NS = 10.0;

  // Both clocks run together at the shift period
  logic clock = 1'b0;
  always #(PERIOD_NS / 2.0) clock = ~clock;

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         ro_ready;
  wire         corr_valid;
  wire [127:0] corr_data;
  wire         corr_last;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;

  halley_dec dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .clk_cfg    (clock),
    .rst_cfg_n  (1'b1),
    .ro_valid   (1'b0),
    .ro_ready   (ro_ready),
    .ro_data    (64'h0),
    .ro_patch   (4'h0),
    .ro_last    (1'b0),
    .corr_valid (corr_valid),
    .corr_ready (1'b0),
    .corr_data  (corr_data),
    .corr_last  (corr_last),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (16'h0),
    .cfg_wdata  (32'h0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [15:0] stimulus [DEPTH];
  logic [15:0] response [DEPTH];
  string stimulus_file;
  string response_file;
  int cycles;

  // Shift the stimulus in and record scan_out between the edges
  // scan_in changes and scan_out is sampled on the falling edge, half a period from each rising edge, as a tester does.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan: FAIL: +stimulus, +response and +cycles are needed");
      $finish;
    end
    if (cycles > DEPTH) begin
      $display("scan: FAIL: %0d cycles is more than the bench holds (%0d)", cycles, DEPTH);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      response[cycle] = scan_out;
      if (cycle + 1 < cycles) scan_in = stimulus[cycle + 1];
      if ((cycle + 1) % 500 == 0) $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
    end
    $writememh(response_file, response, 0, cycles - 1);
    $display("scan: %0d cycles shifted, responses in %s", cycles, response_file);
    $finish;
  end

endmodule
