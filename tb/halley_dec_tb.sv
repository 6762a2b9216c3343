// Halley-DEC top-level testbench

module halley_dec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Program opcodes
  localparam logic [7:0] OP_END              = 8'h00;
  localparam logic [7:0] OP_POWER_UP         = 8'h01;
  localparam logic [7:0] OP_WAIT_INIT        = 8'h02;
  localparam logic [7:0] OP_WRITE            = 8'h03;
  localparam logic [7:0] OP_READ             = 8'h04;
  localparam logic [7:0] OP_READ_EITHER      = 8'h05;
  localparam logic [7:0] OP_SEND             = 8'h06;
  localparam logic [7:0] OP_SEND_ASYNC       = 8'h07;
  localparam logic [7:0] OP_WAIT_SENT        = 8'h08;
  localparam logic [7:0] OP_WAIT_BEAT        = 8'h09;
  localparam logic [7:0] OP_WAIT_WINDOWS     = 8'h0A;
  localparam logic [7:0] OP_WAIT_CYCLES      = 8'h0B;
  localparam logic [7:0] OP_PACE             = 8'h0C;
  localparam logic [7:0] OP_CORR_READY       = 8'h0D;
  localparam logic [7:0] OP_WAIT_STALL       = 8'h0E;
  localparam logic [7:0] OP_SEGMENT          = 8'h0F;
  localparam logic [7:0] OP_CORE_RESET       = 8'h10;
  localparam logic [7:0] OP_CORE_RESET_IN_ACCESS = 8'h11;
  localparam logic [7:0] OP_CFG_RESET_IN_ACCESS  = 8'h12;
  localparam logic [7:0] OP_EXPECT_NO_TAKE   = 8'h13;
  localparam logic [7:0] OP_CHECK_SEGMENT    = 8'h14;
  localparam logic [7:0] OP_ALLOW_DROPS      = 8'h15;
  localparam logic [7:0] OP_CHECK_DROPS      = 8'h16;
  localparam logic [7:0] OP_FIGURE           = 8'h17;
  localparam logic [7:0] OP_SPAN_CHECK       = 8'h18;
  localparam logic [7:0] OP_GAP_CHECK        = 8'h19;
  localparam logic [7:0] OP_PORT_STATS       = 8'h1A;
  localparam logic [7:0] OP_NOTE             = 8'h1B;
  localparam logic [7:0] OP_NOTE_END         = 8'h1C;
  localparam logic [7:0] OP_WATCHDOG         = 8'h1D;
  localparam logic [7:0] OP_TEST_MODE_RESET  = 8'h1E;
  localparam logic [7:0] OP_TEST_MODE        = 8'h1F;
  localparam logic [7:0] OP_CFG_RESET_HELD   = 8'h20;
  localparam logic [7:0] OP_EXPECT_KEPT      = 8'h21;
  localparam logic [7:0] OP_OVERRUN_FIGURE   = 8'h22;
  localparam logic [7:0] OP_EXPECT_IDLE      = 8'h23;
  localparam logic [7:0] OP_BEAT_PACE        = 8'h24;

  // Register addresses
  localparam logic [15:0] ADDR_CTRL         = 16'h0001;
  localparam logic [15:0] ADDR_STATUS       = 16'h0002;
  localparam logic [15:0] ADDR_DROP_COUNT   = 16'h0004;
  localparam logic [15:0] ADDR_OVERRUN_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_WINDOW_COUNT = 16'h0006;

  // Memory depths
  localparam int PROGRAM_DEPTH = 4096;
  localparam int BEAT_DEPTH = 32768;
  localparam int WINDOW_DEPTH = 4096;
  localparam int WINDOW_STRIDE = 8;

  // Timing allowances
  localparam int CORE_RESET_GRACE = 5;
  localparam int CFG_RESET_GRACE = 4;
  localparam int CFG_TIMEOUT = 4000;
  localparam int INIT_POLLS = 200;

  // Clocks and period
  real period_ns = 1.0;
  real cfg_period_ns = 4.0;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  longint core_cycle = 0;

  // Device ports
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         ro_valid = 1'b0;
  logic         ro_ready;
  logic [63:0]  ro_data = '0;
  logic [3:0]   ro_patch = '0;
  logic         ro_last = 1'b0;
  logic         corr_valid;
  logic         corr_ready = 1'b0;
  logic [127:0] corr_data;
  logic         corr_last;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  halley_dec dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .ro_valid   (ro_valid),
    .ro_ready   (ro_ready),
    .ro_data    (ro_data),
    .ro_patch   (ro_patch),
    .ro_last    (ro_last),
    .corr_valid (corr_valid),
    .corr_ready (corr_ready),
    .corr_data  (corr_data),
    .corr_last  (corr_last),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case files
  string test_name = "";
  string case_root = "tests/cases";
  string note_text = "";
  logic [127:0] program_memory [PROGRAM_DEPTH];
  logic [79:0]  beat_memory [BEAT_DEPTH];
  logic [127:0] window_memory [WINDOW_DEPTH];

  // Run state
  bit failed = 1'b0;
  longint watchdog_cycles = 64'd3_000_000;
  bit checks_armed = 1'b0;

  // Readout sender state
  int     beat_next = 0;
  bit     sending = 1'b0;
  bit     send_abort = 1'b0;
  longint pace_period = 0;
  longint round_mark = -1;
  int     rounds_offered = 0;
  longint beat_time [BEAT_DEPTH];

  // Port figures of the readout link
  longint round_first_offer = -1;
  longint round_last_accept = -1;
  int     round_beats = 0;
  int     burst_count = 0;
  longint burst_cycles_max = 0;
  real    burst_rate_sum = 0.0;
  real    burst_rate_min = 1.0;

  // Reset state seen by the checkers
  bit     in_core_reset = 1'b0;
  int     core_reset_edges = 0;
  bit     run_since_reset = 1'b0;
  bit     in_cfg_reset = 1'b0;
  int     cfg_reset_edges = 0;

  // Register host state
  bit     cfg_busy = 1'b0;
  bit     cfg_abort = 1'b0;
  bit     cfg_ack_seen = 1'b0;
  logic [31:0] cfg_rdata_seen = '0;

  // Correction monitor state
  int          ready_mode = 1;
  logic [15:0] ready_lfsr = 16'hACE1;
  bit          stall_pending = 1'b0;
  bit          allow_drops = 1'b0;
  int          segment_base = 0;
  int          segment_count = 0;
  int          segment_received = 0;
  int          segment_drops = 0;
  int          segment_lost = 0;
  int          segment_overruns = 0;
  int          run_overruns = 0;
  logic [127:0] window_header = '0;
  int          pending_base = 0;
  int          pending_count = 0;
  int          window_beat = 0;
  int          window_mode = 0;
  int          window_index = 0;
  int          windows_checked = 0;
  int          paced_beats = 0;
  bit          dropped_last [12];
  bit          sequence_seen [12];
  logic [15:0] last_sequence [12];
  logic [15:0] lost_run [12];
  bit          keep_required [WINDOW_DEPTH / WINDOW_STRIDE];
  int          keep_ahead [WINDOW_DEPTH / WINDOW_STRIDE];
  int          keep_deadline_beat [WINDOW_DEPTH / WINDOW_STRIDE];
  int          keep_slack [WINDOW_DEPTH / WINDOW_STRIDE];
  longint      window_header_time [WINDOW_DEPTH / WINDOW_STRIDE];
  longint      window_last_time [WINDOW_DEPTH / WINDOW_STRIDE];
  logic [127:0] held_data = '0;
  logic        held_last = 1'b0;
  bit          held_pending = 1'b0;

  // Generate the clocks with unrelated phases
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_cycle = core_cycle + 1;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(1.37);
    forever begin
      clk_cfg = 1'b1;
      #(cfg_period_ns / 2.0);
      clk_cfg = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  end

  // Print progress until the run has failed
  function automatic void report(input string message);
    if (!failed) $display("%s", message);
  endfunction

  // Stop on the first failure
  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0d] %s", core_cycle, message);
      $display("BENCH FAIL: %s", message);
      $finish;
    end
  endfunction

  // Step to a quarter period after the next clock edge, where the bench drives and samples
  task automatic core_tick();
    @(posedge clk_core);
    #(period_ns * 0.25);
  endtask

  task automatic cfg_tick();
    @(posedge clk_cfg);
    #(cfg_period_ns * 0.25);
  endtask

  // Readout link

  // Record the port figures of a finished round burst
  function automatic void close_burst();
    longint span;
    real rate;
    if (round_beats > 0 && round_first_offer >= 0) begin
      span = round_last_accept - round_first_offer + 1;
      rate = real'(round_beats) / real'(span);
      burst_count++;
      burst_rate_sum += rate;
      if (rate < burst_rate_min) burst_rate_min = rate;
      if (span > burst_cycles_max) burst_cycles_max = span;
    end
    round_beats = 0;
    round_first_offer = -1;
  endfunction

  task automatic send_beats(input int count);
    logic [79:0] entry;
    bit taken;
    sending = 1'b1;
    core_tick();
    for (int i = 0; i < count && !send_abort; i++) begin
      entry = beat_memory[beat_next];

      // Hold a round start until its pacing slot
      if (entry[71]) begin
        close_burst();
        if (pace_period > 0 && round_mark >= 0) begin
          ro_valid = 1'b0;
          while (core_cycle < round_mark + pace_period && !send_abort) core_tick();
        end
        round_mark = core_cycle;
        rounds_offered++;
        report($sformatf("[%0d] round %0d offered from beat %0d", core_cycle, rounds_offered - 1, beat_next));
      end

      // Leave the idle cycles before the beat
      if (entry[79:72] != 0) begin
        ro_valid = 1'b0;
        repeat (int'(entry[79:72])) core_tick();
      end
      if (send_abort) break;

      // Offer the beat; it is taken at the next edge when ro_ready is high now
      ro_valid = 1'b1;
      ro_data  = entry[63:0];
      ro_patch = entry[67:64];
      ro_last  = entry[68];
      if (round_first_offer < 0) round_first_offer = core_cycle;
      taken = 1'b0;
      while (!taken && !send_abort) begin
        taken = (ro_ready === 1'b1);
        core_tick();
      end
      if (!taken) break;
      beat_time[beat_next] = core_cycle;
      round_last_accept = core_cycle;
      round_beats++;
      beat_next++;
    end
    ro_valid = 1'b0;
    ro_last = 1'b0;
    sending = 1'b0;
  endtask

  // Send in the background while the program goes on
  task automatic start_sending(input int count);
    sending = 1'b1;
    fork
      send_beats(count);
    join_none
  endtask

  // Offer the next beat and see that it is not taken
  task automatic expect_no_take(input int cycles);
    logic [79:0] entry;
    entry = beat_memory[beat_next];
    core_tick();
    ro_valid = 1'b1;
    ro_data  = entry[63:0];
    ro_patch = entry[67:64];
    ro_last  = entry[68];
    repeat (cycles) begin
      if (ro_ready === 1'b1) fail($sformatf("beat %0d was taken while the ingress should hold ro_ready low", beat_next));
      core_tick();
    end
    ro_valid = 1'b0;
  endtask

  // Register port

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int cycles;
    cfg_busy = 1'b1;
    read_data = '0;
    cfg_tick();
    cfg_addr  = address;
    cfg_we    = write;
    cfg_wdata = write ? data : 32'h0;
    cfg_req   = 1'b1;
    if (write && address == ADDR_CTRL && data[0]) run_since_reset = 1'b1;

    // Wait for the acknowledge
    cycles = 0;
    do begin
      cfg_tick();
      cycles++;
    end while (cfg_ack !== 1'b1 && !cfg_abort && cycles < CFG_TIMEOUT);
    if (cfg_abort) begin
      cfg_req = 1'b0;
      cfg_busy = 1'b0;
      return;
    end
    if (cycles >= CFG_TIMEOUT) fail($sformatf("register access to 0x%04h got no acknowledge", address));
    read_data = cfg_rdata;

    // Close the handshake
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      cfg_tick();
      cycles++;
    end while (cfg_ack !== 1'b0 && !cfg_abort && cycles < CFG_TIMEOUT);
    if (cycles >= CFG_TIMEOUT) fail($sformatf("acknowledge of 0x%04h did not fall", address));
    cfg_busy = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
    else
      report($sformatf("[%0d] register 0x%04h = 0x%08h", core_cycle, address, data));
  endtask

  // Poll STATUS until the initialization has ended
  task automatic wait_init();
    logic [31:0] status;
    for (int i = 0; i < INIT_POLLS; i++) begin
      read_register(ADDR_STATUS, status);
      if (status[8] === 1'b1) begin
        report($sformatf("[%0d] initialization done", core_cycle));
        return;
      end
    end
    fail("STATUS.init_done never rose");
  endtask

  // Resets

  task automatic power_up(input int low_cycles);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    in_core_reset = 1'b1;
    in_cfg_reset = 1'b1;
    repeat (low_cycles) cfg_tick();
    #(0.9);
    rst_cfg_n = 1'b1;
    in_cfg_reset = 1'b0;
    core_tick();
    #(period_ns * 0.1);
    rst_core_n = 1'b1;
    in_core_reset = 1'b0;
    sram_watch::core_reset_held = 1'b0;
    run_since_reset = 1'b0;
    checks_armed = 1'b1;
    report($sformatf("[%0d] power-up reset released", core_cycle));
  endtask

  // Start the next segment of expected windows
  function automatic void switch_segment();
    if (window_beat != 0)
      report($sformatf("[%0d] window %0d cut off after %0d beats", core_cycle, window_index, window_beat));
    if (segment_count > 0)
      report($sformatf("[%0d] segment closed with %0d of %0d windows (%0d lost)", core_cycle, segment_received,
               segment_count, segment_lost));
    window_beat = 0;
    held_pending = 1'b0;
    segment_base = pending_base;
    segment_count = pending_count;
    segment_received = 0;
    segment_drops = 0;
    segment_lost = 0;
    segment_overruns = 0;
    foreach (dropped_last[p]) dropped_last[p] = 1'b0;
    foreach (sequence_seen[p]) sequence_seen[p] = 1'b0;
    foreach (lost_run[p]) lost_run[p] = '0;
  endfunction

  task automatic core_reset(input int low_cycles, input int next_beat);
    core_tick();
    #(period_ns * 0.05);
    rst_core_n = 1'b0;
    core_reset_edges = 0;
    in_core_reset = 1'b1;
    run_since_reset = 1'b0;
    report($sformatf("[%0d] core reset asserted at beat %0d%s", core_cycle, beat_next, test_mode ? " in test mode" : ""));

    // In test mode the reset pin reaches the registers directly, so the outputs drop at the first edge
    repeat (low_cycles) begin
      core_tick();
      if (test_mode === 1'b1 && (ro_ready !== 1'b0 || corr_valid !== 1'b0))
        fail("ro_ready or corr_valid is not low one edge after a core reset in test mode");
    end
    #(period_ns * 0.2);
    rst_core_n = 1'b1;
    in_core_reset = 1'b0;
    sram_watch::core_reset_held = 1'b0;

    // Abandon the beats in flight
    send_abort = 1'b1;
    wait (!sending);
    send_abort = 1'b0;
    beat_next = next_beat;
    round_mark = -1;
    close_burst();
    switch_segment();
    report($sformatf("[%0d] core reset released, traffic resumes at beat %0d", core_cycle, next_beat));
  endtask

  // Pulse both resets with test_mode high, where they bypass the synchronizers
  task automatic test_mode_reset(input int low_cycles);
    core_tick();
    test_mode = 1'b1;
    report($sformatf("[%0d] test_mode raised", core_cycle));
    core_tick();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_reset_edges = 0;
    cfg_reset_edges = 0;
    in_core_reset = 1'b1;
    in_cfg_reset = 1'b1;
    run_since_reset = 1'b0;

    // The core outputs must be low after the first edge
    core_tick();
    if (ro_ready !== 1'b0 || corr_valid !== 1'b0)
      fail("ro_ready or corr_valid is not low one edge after a core reset in test mode");
    repeat (low_cycles) core_tick();
    cfg_tick();
    if (cfg_ack !== 1'b0) fail("cfg_ack is not low one edge after a register-port reset in test mode");

    // Release both resets and let the initialization run in test mode
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    in_core_reset = 1'b0;
    sram_watch::core_reset_held = 1'b0;
    in_cfg_reset = 1'b0;
    switch_segment();
    report($sformatf("[%0d] resets released in test mode", core_cycle));
    wait_init();
    core_tick();
    test_mode = 1'b0;
    report($sformatf("[%0d] test_mode lowered", core_cycle));
  endtask

  // Pulse the register-port reset while a read holds its acknowledge
  task automatic cfg_reset_held_ack(input int low_cycles, input logic [15:0] address, input logic [31:0] expected);
    int cycles;
    cfg_busy = 1'b1;
    cfg_tick();
    cfg_addr  = address;
    cfg_we    = 1'b0;
    cfg_wdata = 32'h0;
    cfg_req   = 1'b1;
    cycles = 0;
    do begin
      cfg_tick();
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < CFG_TIMEOUT);
    if (cycles >= CFG_TIMEOUT) fail($sformatf("register access to 0x%04h got no acknowledge", address));
    if (cfg_rdata !== expected)
      fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h", address, cfg_rdata, expected));

    // Keep cfg_req high and reset the port under the raised acknowledge
    cfg_tick();
    if (cfg_ack !== 1'b1) fail("cfg_ack fell while cfg_req was still high");
    rst_cfg_n = 1'b0;
    cfg_reset_edges = 0;
    in_cfg_reset = 1'b1;
    report($sformatf("[%0d] register-port reset asserted for %0d cycles under the acknowledge of 0x%04h%s", core_cycle,
             low_cycles, address, test_mode ? " in test mode" : ""));
    repeat (low_cycles) begin
      cfg_tick();
      if (test_mode === 1'b1 && cfg_ack !== 1'b0)
        fail("cfg_ack is not low one edge after a register-port reset in test mode");
    end
    rst_cfg_n = 1'b1;
    in_cfg_reset = 1'b0;

    // The port must wait for cfg_req to fall before it takes a request again
    repeat (8) begin
      cfg_tick();
      if (cfg_ack !== 1'b0) fail("cfg_ack is high after the register-port reset while the old request is still held");
    end
    cfg_req = 1'b0;
    cfg_busy = 1'b0;
    report($sformatf("[%0d] register-port reset released, old request dropped", core_cycle));
  endtask

  // Assert a core reset while a register access waits for its acknowledge
  task automatic core_reset_in_access(input int low_cycles, input int next_beat, input logic [31:0] access,
                                      input logic [31:0] data);
    logic [31:0] unused;
    fork
      register_access(access[16], access[15:0], data, unused);
    join_none
    wait (cfg_req === 1'b1);
    repeat (int'(access[31:24])) core_tick();
    core_reset(low_cycles, next_beat);
    wait (!cfg_busy);
    report($sformatf("[%0d] access to 0x%04h in flight over the core reset completed", core_cycle, access[15:0]));
  endtask

  // Assert a register-port reset while an access waits for its acknowledge
  task automatic cfg_reset_in_access(input int low_cycles, input logic [31:0] access, input logic [31:0] data);
    logic [31:0] unused;
    fork
      register_access(access[16], access[15:0], data, unused);
    join_none
    wait (cfg_req === 1'b1);
    repeat (int'(access[31:24])) core_tick();
    #(0.3);
    rst_cfg_n = 1'b0;
    cfg_reset_edges = 0;
    in_cfg_reset = 1'b1;
    cfg_abort = 1'b1;
    wait (!cfg_busy);
    report($sformatf("[%0d] register-port reset asserted during access to 0x%04h", core_cycle, access[15:0]));
    repeat (low_cycles) cfg_tick();
    #(cfg_period_ns * 0.3);
    rst_cfg_n = 1'b1;
    in_cfg_reset = 1'b0;
    cfg_abort = 1'b0;
    report($sformatf("[%0d] register-port reset released", core_cycle));
  endtask

  // Correction link

  // Tell whether a window's first history read came before its patch closed round R + 5. Once the window two
  // ahead of it has left, only the window one ahead can still hold a node bank. The bank of the window two ahead
  // was freed at least an edge before its last beat was taken, the first read follows within the slack that the
  // case derives from the loader's start latency, and the patch closes round R + 5 at least an edge after its
  // last beat of that round.
  function automatic bit loading_began(input int window);
    int ahead;
    int beat;
    ahead = keep_ahead[window];
    beat = keep_deadline_beat[window];
    if (beat >= beat_next || window_last_time[ahead] <= 0) return 1'b0;
    return window_last_time[ahead] + keep_slack[window] <= beat_time[beat];
  endfunction

  // Check one accepted correction beat against the expected windows
  function automatic void check_correction_beat(input logic [127:0] data, input logic last);
    logic [127:0] expected;
    logic [127:0] header;
    logic [3:0]   patch;
    int base;

    // Choose the expected window at its header
    if (window_beat == 0) begin
      if (segment_received + segment_lost >= segment_count)
        fail($sformatf("unexpected window after the %0d expected ones, header 0x%032h", segment_count, data));
      window_index = segment_base + segment_received + segment_lost;
      base = window_index * WINDOW_STRIDE;
      header = window_memory[base + 1];

      // Skip the windows that a full queue lost, which leave a gap in their patch's sequence numbers
      while (allow_drops && header[23:0] !== data[23:0] && window_index < segment_base + segment_count - 1) begin
        patch = header[3:0];
        if (keep_required[window_index] && loading_began(window_index))
          fail($sformatf("window %0d (patch %0d, sequence %0d) was lost, but a node bank was free for it before it could be dropped",
                         window_index, patch, header[23:8]));
        dropped_last[patch] = 1'b1;
        lost_run[patch]++;
        segment_lost++;
        report($sformatf("[%0d] window %0d lost: patch %0d, sequence %0d", core_cycle, window_index, patch,
                 header[23:8]));
        window_index++;
        base = window_index * WINDOW_STRIDE;
        header = window_memory[base + 1];
      end
      patch = header[3:0];

      // Check that the patch's sequence number rose by one for each window since its last
      if (sequence_seen[patch] && data[23:8] !== last_sequence[patch] + lost_run[patch] + 16'd1)
        fail($sformatf("patch %0d sequence %0d follows %0d with %0d lost windows between", patch, data[23:8],
                       last_sequence[patch], lost_run[patch]));
      sequence_seen[patch] = 1'b1;
      last_sequence[patch] = data[23:8];
      lost_run[patch] = '0;
      window_header_time[window_index] = core_cycle + 1;
      window_header = data;
      if (allow_drops && keep_required[window_index]) begin
        if (!loading_began(window_index))
          fail($sformatf("window %0d cannot be judged: window %0d left after its patch's last beat of round R + 5",
                         window_index, keep_ahead[window_index]));
        else if (data[41] === 1'b1)
          fail($sformatf("window %0d arrived marked dropped, but a node bank was free for it before its patch closed round R + 5",
                         window_index));
        else
          report($sformatf("[%0d] window %0d loads in time: window %0d left at %0d, its patch's last beat of round R + 5 at %0d (slack %0d)",
                   core_cycle, window_index, keep_ahead[window_index], window_last_time[keep_ahead[window_index]],
                   beat_time[keep_deadline_beat[window_index]], keep_slack[window_index]));
      end
      if (allow_drops && data[41] === 1'b1) window_mode = 2;
      else if (dropped_last[patch]) window_mode = 1;
      else window_mode = 0;
    end
    base = window_index * WINDOW_STRIDE;

    // Compare the beat bit for bit
    case (window_mode)
      2: begin
        if (window_beat == 0) begin
          expected = window_memory[base + 1];
          expected[40] = 1'b0;
          expected[41] = 1'b1;
        end else begin
          expected = '0;
        end
      end
      1: expected = window_memory[base + 4 + window_beat];
      default: expected = window_memory[base + 1 + window_beat];
    endcase
    if (data !== expected)
      fail($sformatf("window %0d beat %0d: expected 0x%032h, got 0x%032h", window_index, window_beat, expected, data));
    if (last !== (window_beat == 2))
      fail($sformatf("window %0d beat %0d: corr_last is %b", window_index, window_beat, last));

    // Close the window after its third beat
    if (window_beat == 2) begin
      header = window_memory[base + 1];
      patch = header[3:0];
      dropped_last[patch] = (window_mode == 2);
      if (window_mode == 2) segment_drops++;
      if (window_header[40]) begin
        segment_overruns++;
        run_overruns++;
      end
      window_last_time[window_index] = core_cycle + 1;
      segment_received++;
      windows_checked++;
      window_beat = 0;
      report($sformatf("[%0d] window %0d matches: patch %0d, sequence %0d, first round %0d%s%s", core_cycle, window_index,
               patch, header[23:8], header[39:24], window_header[40] ? ", overrun" : "",
               window_mode == 2 ? ", dropped" : (window_mode == 1 ? ", after a drop" : "")));
    end else begin
      window_beat++;
    end
  endfunction

  // Watch the core side every cycle and drive corr_ready
  always @(posedge clk_core) begin
    #(period_ns * 0.25);
    if (in_core_reset) core_reset_edges++;

    // Tell the SRAM models once the synchronized reset must have reached them
    sram_watch::core_reset_held = in_core_reset && core_reset_edges > CORE_RESET_GRACE;
    if (sram_watch::stray_enables != 0)
      fail($sformatf("an SRAM was enabled at %0d edges while the core reset was held or the block was idle",
                     sram_watch::stray_enables));

    // Check that nothing is unknown once the reset has acted
    if (checks_armed) begin
      if ($isunknown({ro_ready, corr_valid, corr_last})) fail("unknown value on ro_ready, corr_valid or corr_last");
      if (corr_valid === 1'b1 && $isunknown(corr_data)) fail("unknown bits in corr_data while corr_valid is high");
    end

    // Check that no transfer is taken in reset or before CTRL.run
    if (in_core_reset && core_reset_edges > CORE_RESET_GRACE) begin
      if (ro_ready !== 1'b0) fail("ro_ready is high during the core reset");
      if (corr_valid !== 1'b0) fail("corr_valid is high during the core reset");
    end
    if (checks_armed && !in_core_reset && !run_since_reset && ro_ready === 1'b1)
      fail("ro_ready rose before CTRL.run was set after the reset");

    // Check that an offered correction beat holds until taken
    if (held_pending && !in_core_reset) begin
      if (corr_valid !== 1'b1 || corr_data !== held_data || corr_last !== held_last)
        fail("correction beat changed or was withdrawn before it was taken");
    end

    // Drive corr_ready for the next edge
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      0: corr_ready = 1'b0;
      2: corr_ready = ready_lfsr[0];
      3: corr_ready = !stall_pending;
      default: corr_ready = 1'b1;
    endcase

    // Take the beat that the next edge transfers. Before the first reset has been released the outputs
    // may hold any start state, so nothing is taken until then.
    held_pending = checks_armed && (corr_valid === 1'b1) && !corr_ready && !in_core_reset;
    held_data = corr_data;
    held_last = corr_last;
    if (checks_armed && corr_valid === 1'b1 && corr_ready) begin
      check_correction_beat(corr_data, corr_last);
      if (ready_mode == 3 && window_beat == 1) stall_pending = 1'b1;
    end
  end

  // Watch the register port between its edges
  bit cfg_req_seen = 1'b0;

  always @(posedge clk_cfg) begin
    #(cfg_period_ns * 0.6);
    if (in_cfg_reset) cfg_reset_edges++;
    if (checks_armed && $isunknown(cfg_ack)) fail("unknown value on cfg_ack");
    if (in_cfg_reset && cfg_reset_edges > CFG_RESET_GRACE && cfg_ack !== 1'b0)
      fail("cfg_ack is high during the register-port reset");

    // Check the four-phase handshake and the read data hold
    if (!in_cfg_reset && !in_core_reset && checks_armed) begin
      if (cfg_ack === 1'b1 && !cfg_ack_seen && !cfg_req_seen) fail("cfg_ack rose without cfg_req");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) fail("unknown bits in cfg_rdata while cfg_ack is high");
      if (cfg_ack === 1'b1 && cfg_ack_seen && cfg_rdata !== cfg_rdata_seen)
        fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h while cfg_ack was high", cfg_rdata_seen, cfg_rdata));
    end
    cfg_ack_seen = (cfg_ack === 1'b1);
    cfg_rdata_seen = cfg_rdata;
    cfg_req_seen = (cfg_req === 1'b1);
  end

  // Stop a run that hangs
  always @(posedge clk_core) begin
    if (core_cycle > watchdog_cycles) fail($sformatf("watchdog expired after %0d core cycles", core_cycle));
  end

  // Program steps

  task automatic wait_windows(input int count, input int timeout);
    longint limit;
    limit = core_cycle + longint'(timeout);
    while (segment_received + segment_lost < count) begin
      core_tick();
      if (core_cycle > limit)
        fail($sformatf("only %0d of %0d windows arrived or were lost within %0d cycles", segment_received + segment_lost,
                       count, timeout));
    end
  endtask

  task automatic check_figure(input int name, input bit figure_line, input logic [15:0] address, input longint limit);
    logic [31:0] value;
    string label;
    read_register(address, value);
    case (name)
      0: label = "round_update_cycles";
      1: label = "window_cycles";
      2: label = "window_wait_cycles";
      default: label = "ancilla_latency_cycles";
    endcase
    if (figure_line) report($sformatf("FIGURE %s %0d", label, value));
    else report($sformatf("[%0d] %s reads %0d", core_cycle, label, value));
    if (limit > 0 && longint'(value) > limit)
      fail($sformatf("%s is %0d, over its limit of %0d", label, value, limit));
    if (value == 0)
      fail($sformatf("%s reads 0 after traffic", label));
  endtask

  task automatic check_drops(input int minimum, input int minimum_lost);
    logic [31:0] count;
    logic [31:0] overruns;
    logic [31:0] emitted;
    logic [31:0] status;
    int          missing;
    missing = segment_drops + segment_lost;
    read_register(ADDR_OVERRUN_COUNT, overruns);
    if (overruns[15:0] != segment_overruns[15:0])
      fail($sformatf("OVERRUN_COUNT reads %0d but %0d windows arrived marked overrun", overruns[15:0], segment_overruns));
    read_register(ADDR_WINDOW_COUNT, emitted);
    if (emitted[15:0] != segment_received[15:0])
      fail($sformatf("WINDOW_COUNT reads %0d but %0d windows arrived", emitted[15:0], segment_received));
    read_register(ADDR_DROP_COUNT, count);
    read_register(ADDR_STATUS, status);
    report($sformatf("[%0d] %0d windows arrived marked dropped and %0d were lost, DROP_COUNT reads %0d", core_cycle,
             segment_drops, segment_lost, count));
    if (count[15:0] != missing[15:0])
      fail($sformatf("DROP_COUNT reads %0d but %0d windows arrived marked dropped and %0d were lost", count[15:0],
                     segment_drops, segment_lost));
    if (segment_drops < minimum)
      fail($sformatf("only %0d windows were dropped where at least %0d must be", segment_drops, minimum));
    if (segment_lost < minimum_lost)
      fail($sformatf("only %0d windows were lost where at least %0d must be", segment_lost, minimum_lost));
    if (status[1] !== (missing > 0))
      fail($sformatf("STATUS.dropped is %b with %0d dropped and %0d lost windows", status[1], segment_drops,
                     segment_lost));
  endtask

  // Count the windows that ended with the overrun mark, and hold OVERRUN_COUNT to that count
  task automatic overrun_figure();
    logic [31:0] count;
    read_register(ADDR_OVERRUN_COUNT, count);
    report($sformatf("[%0d] %0d of %0d windows ended with the overrun mark, OVERRUN_COUNT reads %0d", core_cycle,
             run_overruns, windows_checked, count[15:0]));
    if (count[15:0] != segment_overruns[15:0])
      fail($sformatf("OVERRUN_COUNT reads %0d but %0d windows since the last core reset arrived marked overrun",
                     count[15:0], segment_overruns));
    report($sformatf("FIGURE window_overruns %0d", run_overruns));
  endtask

  // Print what the ports show of the throughput
  function automatic void port_stats();
    longint close_max = 0;
    longint close_sum = 0;
    longint last_max = 0;
    longint counted = 0;
    logic [127:0] meta;
    close_burst();
    for (int w = segment_base; w < segment_base + segment_received; w++) begin
      meta = window_memory[w * WINDOW_STRIDE];
      if (meta[32]) begin
        counted++;
        close_sum += window_header_time[w] - beat_time[meta[31:0]];
        if (window_header_time[w] - beat_time[meta[31:0]] > close_max)
          close_max = window_header_time[w] - beat_time[meta[31:0]];
        if (window_last_time[w] - beat_time[meta[31:0]] > last_max)
          last_max = window_last_time[w] - beat_time[meta[31:0]];
      end
    end
    if (burst_count > 0) begin
      report($sformatf("PORT beats_per_cycle_mean %0.3f", burst_rate_sum / burst_count));
      report($sformatf("PORT beats_per_cycle_min %0.3f", burst_rate_min));
      report($sformatf("PORT round_burst_cycles_max %0d", burst_cycles_max));
    end
    if (counted > 0) begin
      report($sformatf("PORT close_to_header_cycles_mean %0d", close_sum / counted));
      report($sformatf("PORT close_to_header_cycles_max %0d", close_max));
      report($sformatf("PORT close_to_last_beat_cycles_max %0d", last_max));
    end
  endfunction

  // Collect a note fifteen characters at a time
  function automatic void add_note(input logic [119:0] text, input bit print);
    for (int i = 14; i >= 0; i--)
      if (text[8 * i +: 8] != 8'h00) note_text = {note_text, string'(text[8 * i +: 8])};
    if (print) begin
      report($sformatf("[%0d] -- %s", core_cycle, note_text));
      note_text = "";
    end
  endfunction

  // Load the case files
  task automatic load_case();
    int handle;
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    folder = {case_root, "/", test_name};
    handle = $fopen({folder, "/program.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("no program for test %s in %s", test_name, folder));
      return;
    end
    $fclose(handle);
    foreach (program_memory[i]) program_memory[i] = '0;
    foreach (beat_memory[i]) beat_memory[i] = '0;
    foreach (window_memory[i]) window_memory[i] = '0;
    $readmemh({folder, "/program.hex"}, program_memory);
    $readmemh({folder, "/beats.hex"}, beat_memory);
    $readmemh({folder, "/windows.hex"}, window_memory);
    report($sformatf("[%0d] test %s loaded", core_cycle, test_name));
  endtask

  // Interpret the program
  initial begin
    logic [127:0] command;
    logic [7:0]   opcode;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    logic [31:0]  value;
    bit done;

    load_case();
    for (int pc = 0; pc < PROGRAM_DEPTH && !failed; pc++) begin
      command = program_memory[pc];
      opcode = command[127:120];
      a = command[119:96];
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      case (opcode)
        OP_END: begin
          if (sending) fail("program ended while beats were still being sent");
          if (window_beat != 0) fail($sformatf("window %0d ended after %0d beats", window_index, window_beat));
          if (sram_watch::watched_edges == 0) fail("the SRAM models watched no edge of a reset or an idle block");
          report($sformatf("[%0d] %0d windows compared, %0d beats sent, %0d taken at their pace", core_cycle,
                   windows_checked, beat_next, paced_beats));
          if (!failed) begin
            $display("FIGURE cycles %0d", core_cycle);
            $display("BENCH PASS");
          end
          $finish;
          break;
        end
        OP_POWER_UP: power_up(int'(a));
        OP_WAIT_INIT: wait_init();
        OP_WRITE: write_register(b[15:0], c);
        OP_READ: check_register(b[15:0], c, d);
        OP_READ_EITHER: begin
          read_register(b[15:0], value);
          if (value !== c && value !== d)
            fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h or 0x%08h", b[15:0], value, c, d));
          report($sformatf("[%0d] register 0x%04h = 0x%08h", core_cycle, b[15:0], value));
        end
        OP_SEND: send_beats(int'(b));
        OP_SEND_ASYNC: start_sending(int'(b));
        OP_WAIT_SENT: wait (!sending);
        OP_WAIT_BEAT: wait (beat_next > int'(b) || failed);
        OP_WAIT_WINDOWS: wait_windows(int'(b), int'(c));
        OP_WAIT_CYCLES: repeat (int'(b)) core_tick();
        OP_PACE: pace_period = longint'(b);
        OP_CORR_READY: begin
          stall_pending = 1'b0;
          ready_mode = int'(b);
        end
        OP_WAIT_STALL: begin
          repeat (int'(b)) begin
            if (stall_pending && corr_valid === 1'b1) break;
            core_tick();
          end
          if (!(stall_pending && corr_valid === 1'b1)) fail("no correction window arrived to stall");
          report($sformatf("[%0d] correction burst held after its header", core_cycle));
        end
        OP_SEGMENT: begin
          pending_base = int'(b);
          pending_count = int'(c);
          if (a[0]) switch_segment();
        end
        OP_CORE_RESET: core_reset(int'(a), int'(b));
        OP_CORE_RESET_IN_ACCESS: core_reset_in_access(int'(a), int'(b), c, d);
        OP_CFG_RESET_IN_ACCESS: cfg_reset_in_access(int'(a), c, d);
        OP_EXPECT_NO_TAKE: expect_no_take(int'(b));
        OP_CHECK_SEGMENT: begin
          if (segment_received + segment_lost != int'(b))
            fail($sformatf("%0d windows arrived and %0d were lost where %0d were expected", segment_received,
                           segment_lost, b));
          report($sformatf("[%0d] all %0d expected windows arrived or were lost", core_cycle, b));
        end
        OP_ALLOW_DROPS: allow_drops = b[0];
        OP_CHECK_DROPS: check_drops(int'(a), int'(b));
        OP_FIGURE: check_figure(int'(a[7:0]), a[8], b[15:0], longint'(c));
        OP_SPAN_CHECK: begin
          value = window_memory[int'(b) * WINDOW_STRIDE][31:0];
          report($sformatf("[%0d] window %0d: %0d cycles from its closing beat to its last beat", core_cycle, b,
                   window_last_time[b] - beat_time[value]));
          if (window_last_time[b] - beat_time[value] > longint'(c))
            fail($sformatf("window %0d took %0d cycles from its closing beat, over %0d", b,
                           window_last_time[b] - beat_time[value], c));
        end
        OP_GAP_CHECK: begin
          report($sformatf("[%0d] window %0d: %0d cycles after the last beat of window %0d", core_cycle, b,
                   window_last_time[b] - window_last_time[b - 1], b - 1));
          if (window_last_time[b] - window_last_time[b - 1] > longint'(c))
            fail($sformatf("window %0d ended %0d cycles after window %0d, over %0d", b,
                           window_last_time[b] - window_last_time[b - 1], b - 1, c));
        end
        OP_PORT_STATS: port_stats();
        OP_OVERRUN_FIGURE: overrun_figure();
        OP_EXPECT_IDLE: begin
          core_tick();
          sram_watch::block_idle = 1'b1;
          repeat (int'(b)) core_tick();
          sram_watch::block_idle = 1'b0;
          report($sformatf("[%0d] no SRAM enabled in %0d cycles of an idle block", core_cycle, b));
        end
        OP_BEAT_PACE: begin
          for (int i = 0; i < int'(a); i++) begin
            if (beat_time[int'(b) + i] - beat_time[int'(c)] != longint'(d) + i)
              fail($sformatf("beat %0d was taken %0d cycles after beat %0d, not %0d", int'(b) + i,
                             beat_time[int'(b) + i] - beat_time[int'(c)], c, longint'(d) + i));
          end
          paced_beats += int'(a);
        end
        OP_NOTE: add_note(command[119:0], 1'b0);
        OP_NOTE_END: add_note(command[119:0], 1'b1);
        OP_WATCHDOG: watchdog_cycles = longint'(b);
        OP_TEST_MODE_RESET: test_mode_reset(int'(a));
        OP_TEST_MODE: begin
          core_tick();
          test_mode = a[0];
          report($sformatf("[%0d] test_mode %s", core_cycle, a[0] ? "raised" : "lowered"));
        end
        OP_CFG_RESET_HELD: cfg_reset_held_ack(int'(a), b[15:0], c);
        OP_EXPECT_KEPT: begin
          keep_required[int'(b)] = 1'b1;
          keep_ahead[int'(b)] = int'(c);
          keep_deadline_beat[int'(b)] = int'(d);
          keep_slack[int'(b)] = int'(a);
        end
        default: fail($sformatf("unknown opcode 0x%02h at program line %0d", opcode, pc));
      endcase
    end
    if (opcode != OP_END) fail("program ran off its end");
  end

endmodule
