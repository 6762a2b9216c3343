// Halley-DEC decoder block

module halley_dec #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  input  logic         ro_valid,
  output logic         ro_ready,
  input  logic [63:0]  ro_data,
  input  logic [3:0]   ro_patch,
  input  logic         ro_last,

  output logic         corr_valid,
  input  logic         corr_ready,
  output logic [127:0] corr_data,
  output logic         corr_last,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Reset synchronizers
  logic rst_core;
  logic rst_cfg;

  reset_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  reset_sync #(
    .STAGES (2)
  ) u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode),
    .rst       (rst_cfg)
  );

  // Configuration
  logic                   cfg_run;
  logic                   init_done;
  logic [11:0]            trans_00;
  logic [11:0]            trans_01;
  logic [11:0]            trans_10;
  logic [11:0]            trans_11;
  logic [11:0]            threshold_ancilla;
  logic [11:0]            threshold_data;
  logic [4:0][23:0]       data_evidence;
  logic [9:0]             step_limit;
  logic [9:0]             peel_reserve;

  // Status and monitors
  logic                   history_init_done;
  logic [LANES-1:0]       lane_init_done;
  logic                   engine_init_done;
  logic                   framing_error;
  logic                   running;
  logic                   window_emitted;
  logic                   window_overrun;
  logic                   window_dropped;
  logic                   window_lost;
  logic [LANES-1:0]       update_valid;
  logic [LANES-1:0][24:0] update_result;
  logic                   round_span_valid;
  logic [15:0]            round_span;
  logic                   latency_valid;
  logic [7:0]             latency;
  logic                   window_cycles_valid;
  logic [15:0]            window_cycles;
  logic                   window_wait_valid;
  logic [15:0]            window_wait;

  // Ingress to scheduler
  logic                   staging_free;
  logic                   head_valid;
  logic                   head_close;
  logic                   head_silent;
  logic [3:0]             head_patch;
  logic [4:0]             head_index;
  logic [63:0]            head_data;
  logic [7:0]             head_age;
  logic                   head_take;
  logic                   resync_valid;
  logic [3:0]             resync_patch;

  readout_ingress u_readout_ingress (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .ro_valid      (ro_valid),
    .ro_ready      (ro_ready),
    .ro_data       (ro_data),
    .ro_patch      (ro_patch),
    .ro_last       (ro_last),
    .cfg_run       (cfg_run),
    .init_done     (init_done),
    .framing_error (framing_error),
    .running       (running),
    .staging_free  (staging_free),
    .head_valid    (head_valid),
    .head_close    (head_close),
    .head_silent   (head_silent),
    .head_patch    (head_patch),
    .head_index    (head_index),
    .head_data     (head_data),
    .head_age      (head_age),
    .head_take     (head_take),
    .resync_valid  (resync_valid),
    .resync_patch  (resync_patch)
  );

  // Scheduler to lanes, staging and history
  logic [LANES-1:0]       lane_ancilla_ready;
  logic [LANES-1:0]       lane_data_ready;
  logic [LANES-1:0]       op_valid;
  logic [LANES-1:0]       op_data;
  logic [LANES-1:0]       op_skip;
  logic [LANES-1:0]       op_half;
  logic [LANES-1:0]       op_close;
  logic [LANES-1:0]       op_merge;
  logic [LANES-1:0][7:0]  op_llr;
  logic [LANES-1:0][6:0]  op_index;
  logic [LANES-1:0][1:0]  op_slot;
  logic [7:0]             result_age;
  logic [2:0][79:0]       slot_flips;
  logic                   open_valid;
  logic [1:0]             open_slot;
  logic [3:0]             open_patch;
  logic                   syndrome_valid;
  logic [1:0]             syndrome_slot;
  logic [4:0]             syndrome_beat;
  logic [3:0]             syndrome_bits;
  logic                   done_valid;
  logic [1:0]             done_slot;
  logic                   done_invalid;
  logic                   done_silent;
  logic                   free_valid;
  logic [1:0]             free_slot;
  logic                   previous_request;
  logic [3:0]             previous_patch;
  logic [1:0]             previous_tag;
  logic                   previous_grant;
  logic                   previous_valid;
  logic [79:0]            previous_syndrome;
  logic [1:0]             previous_return_tag;

  update_scheduler #(
    .LANES (LANES)
  ) u_update_scheduler (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_close          (head_close),
    .head_silent         (head_silent),
    .head_patch          (head_patch),
    .head_index          (head_index),
    .head_data           (head_data),
    .head_age            (head_age),
    .head_take           (head_take),
    .staging_free        (staging_free),
    .lane_ancilla_ready  (lane_ancilla_ready),
    .lane_data_ready     (lane_data_ready),
    .op_valid            (op_valid),
    .op_data             (op_data),
    .op_skip             (op_skip),
    .op_half             (op_half),
    .op_close            (op_close),
    .op_merge            (op_merge),
    .op_llr              (op_llr),
    .op_index            (op_index),
    .op_slot             (op_slot),
    .result_age          (result_age),
    .slot_flips          (slot_flips),
    .open_valid          (open_valid),
    .open_slot           (open_slot),
    .open_patch          (open_patch),
    .syndrome_valid      (syndrome_valid),
    .syndrome_slot       (syndrome_slot),
    .syndrome_beat       (syndrome_beat),
    .syndrome_bits       (syndrome_bits),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .done_invalid        (done_invalid),
    .done_silent         (done_silent),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .previous_request    (previous_request),
    .previous_patch      (previous_patch),
    .previous_tag        (previous_tag),
    .previous_grant      (previous_grant),
    .previous_valid      (previous_valid),
    .previous_syndrome   (previous_syndrome),
    .previous_return_tag (previous_return_tag),
    .round_span_valid    (round_span_valid),
    .round_span          (round_span)
  );

  // Filter lanes and their posterior banks
  logic [LANES-1:0]       flag_valid;
  logic [LANES-1:0]       flag_data;
  logic [LANES-1:0][6:0]  flag_index;
  logic [LANES-1:0][1:0]  flag_slot;
  logic [LANES-1:0]       flag_value;
  logic [LANES-1:0]       lane_latency_valid;
  logic [LANES-1:0][7:0]  lane_latency;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [63:0] bank_write_data;
    logic [63:0] bank_read_data;

    filter_lane #(
      .LANES (LANES),
      .LANE  (k)
    ) u_filter_lane (
      .clk               (clk_core),
      .rst               (rst_core),
      .scan_en           (scan_en),
      .init_done         (lane_init_done[k]),
      .trans_00          (trans_00),
      .trans_01          (trans_01),
      .trans_10          (trans_10),
      .trans_11          (trans_11),
      .threshold_ancilla (threshold_ancilla),
      .threshold_data    (threshold_data),
      .data_evidence     (data_evidence),
      .op_valid          (op_valid[k]),
      .op_data           (op_data[k]),
      .op_skip           (op_skip[k]),
      .op_half           (op_half[k]),
      .op_close          (op_close[k]),
      .op_merge          (op_merge[k]),
      .op_llr            (op_llr[k]),
      .op_index          (op_index[k]),
      .op_slot           (op_slot[k]),
      .result_age        (result_age),
      .ancilla_ready     (lane_ancilla_ready[k]),
      .data_ready        (lane_data_ready[k]),
      .resync_valid      (resync_valid),
      .resync_patch      (resync_patch),
      .slot_flips        (slot_flips),
      .bank_enable       (bank_enable),
      .bank_write        (bank_write),
      .bank_address      (bank_address),
      .bank_write_data   (bank_write_data),
      .bank_read_data    (bank_read_data),
      .flag_valid        (flag_valid[k]),
      .flag_data         (flag_data[k]),
      .flag_index        (flag_index[k]),
      .flag_slot         (flag_slot[k]),
      .flag_value        (flag_value[k]),
      .update_valid      (update_valid[k]),
      .update_result     (update_result[k]),
      .latency_valid     (lane_latency_valid[k]),
      .latency           (lane_latency[k])
    );

    sram_256x64 u_post_bank (
      .clk        (clk_core),
      .rst        (rst_core),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data)
    );
  end

  // Staging words
  logic                   stage_valid;
  logic                   stage_invalid;
  logic                   stage_silent;
  logic [3:0]             stage_patch;
  logic [240:0]           stage_word;
  logic                   stage_take;

  erasure_unit #(
    .LANES (LANES)
  ) u_erasure_unit (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .open_valid         (open_valid),
    .open_slot          (open_slot),
    .open_patch         (open_patch),
    .syndrome_valid     (syndrome_valid),
    .syndrome_slot      (syndrome_slot),
    .syndrome_beat      (syndrome_beat),
    .syndrome_bits      (syndrome_bits),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_invalid       (done_invalid),
    .done_silent        (done_silent),
    .flag_valid         (flag_valid),
    .flag_data          (flag_data),
    .flag_index         (flag_index),
    .flag_slot          (flag_slot),
    .flag_value         (flag_value),
    .lane_latency_valid (lane_latency_valid),
    .lane_latency       (lane_latency),
    .stage_valid        (stage_valid),
    .stage_invalid      (stage_invalid),
    .stage_silent       (stage_silent),
    .stage_patch        (stage_patch),
    .stage_word         (stage_word),
    .stage_take         (stage_take),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .latency_valid      (latency_valid),
    .latency            (latency)
  );

  // History
  logic                   close_valid;
  logic [3:0]             close_patch;
  logic [15:0]            close_round;
  logic [4:0]             close_slot;
  logic                   hist_read_request;
  logic [7:0]             hist_read_address;
  logic                   hist_read_grant;
  logic                   hist_read_valid;
  logic [255:0]           hist_read_data;

  history_control u_history_control (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .init_done           (history_init_done),
    .stage_valid         (stage_valid),
    .stage_invalid       (stage_invalid),
    .stage_silent        (stage_silent),
    .stage_patch         (stage_patch),
    .stage_word          (stage_word),
    .stage_take          (stage_take),
    .previous_request    (previous_request),
    .previous_patch      (previous_patch),
    .previous_tag        (previous_tag),
    .previous_grant      (previous_grant),
    .previous_valid      (previous_valid),
    .previous_syndrome   (previous_syndrome),
    .previous_return_tag (previous_return_tag),
    .close_valid         (close_valid),
    .close_patch         (close_patch),
    .close_round         (close_round),
    .close_slot          (close_slot),
    .hist_read_request   (hist_read_request),
    .hist_read_address   (hist_read_address),
    .hist_read_grant     (hist_read_grant),
    .hist_read_valid     (hist_read_valid),
    .hist_read_data      (hist_read_data)
  );

  // Matching engine and correction link
  logic                   weight_request;
  logic                   weight_write;
  logic [7:0]             weight_address;
  logic [63:0]            weight_write_data;
  logic                   weight_done;
  logic [63:0]            weight_read_data;
  logic                   beat_valid;
  logic                   beat_ready;
  logic [127:0]           beat_data;
  logic                   beat_last;
  logic                   beat_last_accepted;

  match_engine u_match_engine (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .close_valid         (close_valid),
    .close_patch         (close_patch),
    .close_round         (close_round),
    .close_slot          (close_slot),
    .hist_read_request   (hist_read_request),
    .hist_read_address   (hist_read_address),
    .hist_read_grant     (hist_read_grant),
    .hist_read_valid     (hist_read_valid),
    .hist_read_data      (hist_read_data),
    .step_limit          (step_limit),
    .peel_reserve        (peel_reserve),
    .weight_request      (weight_request),
    .weight_write        (weight_write),
    .weight_address      (weight_address),
    .weight_write_data   (weight_write_data),
    .weight_done         (weight_done),
    .weight_read_data    (weight_read_data),
    .engine_init_done    (engine_init_done),
    .window_emitted      (window_emitted),
    .window_overrun      (window_overrun),
    .window_dropped      (window_dropped),
    .window_lost         (window_lost),
    .window_cycles_valid (window_cycles_valid),
    .window_cycles       (window_cycles),
    .window_wait_valid   (window_wait_valid),
    .window_wait         (window_wait),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .beat_last_accepted  (beat_last_accepted)
  );

  correction_egress u_correction_egress (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_last_accepted (beat_last_accepted),
    .corr_valid         (corr_valid),
    .corr_ready         (corr_ready),
    .corr_data          (corr_data),
    .corr_last          (corr_last)
  );

  // Register port and its crossing
  logic                   request;
  logic                   request_write;
  logic [15:0]            request_address;
  logic [31:0]            request_write_data;
  logic                   port_reset;
  logic                   done;
  logic                   port_reset_seen;
  logic [31:0]            read_data;

  config_port u_config_port (
    .clk                (clk_cfg),
    .rst                (rst_cfg),
    .scan_en            (scan_en),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .port_reset         (port_reset),
    .done               (done),
    .port_reset_seen    (port_reset_seen),
    .read_data          (read_data)
  );

  config_registers #(
    .LANES (LANES)
  ) u_config_registers (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .port_reset          (port_reset),
    .done                (done),
    .port_reset_seen     (port_reset_seen),
    .read_data           (read_data),
    .cfg_run             (cfg_run),
    .init_done           (init_done),
    .trans_00            (trans_00),
    .trans_01            (trans_01),
    .trans_10            (trans_10),
    .trans_11            (trans_11),
    .threshold_ancilla   (threshold_ancilla),
    .threshold_data      (threshold_data),
    .data_evidence       (data_evidence),
    .step_limit          (step_limit),
    .peel_reserve        (peel_reserve),
    .weight_request      (weight_request),
    .weight_write        (weight_write),
    .weight_address      (weight_address),
    .weight_write_data   (weight_write_data),
    .weight_done         (weight_done),
    .weight_read_data    (weight_read_data),
    .front_init_done     ({history_init_done, lane_init_done}),
    .engine_init_done    (engine_init_done),
    .ingress_running     (running),
    .framing_error       (framing_error),
    .window_emitted      (window_emitted),
    .window_overrun      (window_overrun),
    .window_dropped      (window_dropped),
    .window_lost         (window_lost),
    .update_valid        (update_valid),
    .update_result       (update_result),
    .round_span_valid    (round_span_valid),
    .round_span          (round_span),
    .latency_valid       (latency_valid),
    .latency             (latency),
    .window_cycles_valid (window_cycles_valid),
    .window_cycles       (window_cycles),
    .window_wait_valid   (window_wait_valid),
    .window_wait         (window_wait)
  );

endmodule
