// Matching engine

module match_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Patch-round closes
  input  logic         close_valid,
  input  logic [3:0]   close_patch,
  input  logic [15:0]  close_round,
  input  logic [4:0]   close_slot,

  // History reads
  output logic         hist_read_request,
  output logic [7:0]   hist_read_address,
  input  logic         hist_read_grant,
  input  logic         hist_read_valid,
  input  logic [255:0] hist_read_data,

  // Configuration
  input  logic [9:0]   step_limit,
  input  logic [9:0]   peel_reserve,
  input  logic         weight_request,
  input  logic         weight_write,
  input  logic [7:0]   weight_address,
  input  logic [63:0]  weight_write_data,
  output logic         weight_done,
  output logic [63:0]  weight_read_data,
  output logic         engine_init_done,

  // Window status
  output logic         window_emitted,
  output logic         window_overrun,
  output logic         window_dropped,
  output logic         window_lost,
  output logic         window_cycles_valid,
  output logic [15:0]  window_cycles,
  output logic         window_wait_valid,
  output logic [15:0]  window_wait,

  // Correction beats
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_last,
  input  logic         beat_last_accepted
);

  localparam logic [63:0] WEIGHT_RESET = 64'h2222222222222222;

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_LOADING,
    BANK_READY,
    BANK_ACTIVE
  } bank_t;

  // Initialize the three banks after reset
  logic       initializing;
  logic [7:0] init_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      initializing <= 1'b1;
      init_address <= 8'd0;
    end else if (initializing) begin
      init_address <= init_address + 8'd1;
      initializing <= init_address != 8'd255;
    end
  end

  assign engine_init_done = !initializing;

  // Time the windows
  logic [15:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= 16'd0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // Queue the closed windows
  logic        head_valid;
  logic [3:0]  head_patch;
  logic [15:0] head_round;
  logic [4:0]  head_slot;
  logic [15:0] head_time;
  logic        head_expired;
  logic [15:0] head_sequence;
  logic        head_first;
  logic        head_dropped;
  logic        pop;
  logic        queue_lost;

  match_queue u_queue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .close_valid        (close_valid),
    .close_patch        (close_patch),
    .close_round        (close_round),
    .close_slot         (close_slot),
    .now                (now),
    .head_valid         (head_valid),
    .head_patch         (head_patch),
    .head_round         (head_round),
    .head_slot          (head_slot),
    .head_time          (head_time),
    .head_expired       (head_expired),
    .head_sequence      (head_sequence),
    .head_first         (head_first),
    .head_dropped       (head_dropped),
    .pop                (pop),
    .window_lost        (queue_lost)
  );

  // Track both node banks and the window each holds
  bank_t       bank_state [2];
  logic [3:0]  bank_patch [2];
  logic [15:0] bank_round [2];
  logic [15:0] bank_time [2];
  logic [15:0] bank_sequence [2];
  logic        bank_first [2];
  logic [6:0]  bank_defects [2];
  logic [5:0]  bank_edges [2];
  logic        bank_overrun [2];
  logic        bank_dropped [2];
  logic        load_bank;
  logic        engine_bank;

  // Start loading the head window, unless the other bank holds its patch
  logic        other_busy;
  logic        same_patch_waiting;
  logic        loader_busy;
  logic        loader_done;
  logic [6:0]  loader_defects;
  logic [5:0]  loader_edges;
  logic        loader_overrun;
  logic        loader_dropped;
  logic        loader_start;

  assign other_busy = bank_state[!load_bank] == BANK_READY || bank_state[!load_bank] == BANK_ACTIVE;
  assign same_patch_waiting = other_busy && bank_patch[!load_bank] == head_patch;
  assign pop = engine_init_done && head_valid && bank_state[load_bank] == BANK_FREE && !loader_busy
               && (head_dropped || !same_patch_waiting);
  assign loader_start = pop && !head_dropped;

  // Take a ready bank once the previous window's last beat has left
  logic        core_idle;
  logic        emission_pending;
  logic        take;
  logic        carry_write;
  logic [3:0]  carry_patch;
  logic [79:0] carry_data;

  assign take = core_idle && !emission_pending && bank_state[engine_bank] == BANK_READY;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_bank <= 1'b0;
      engine_bank <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        bank_state[b] <= BANK_FREE;
        bank_patch[b] <= 4'd0;
        bank_round[b] <= 16'd0;
        bank_time[b] <= 16'd0;
        bank_sequence[b] <= 16'd0;
        bank_first[b] <= 1'b0;
        bank_defects[b] <= 7'd0;
        bank_edges[b] <= 6'd0;
        bank_overrun[b] <= 1'b0;
        bank_dropped[b] <= 1'b0;
      end
    end else begin
      if (pop) begin
        bank_state[load_bank] <= head_dropped ? BANK_READY : BANK_LOADING;
        bank_patch[load_bank] <= head_patch;
        bank_round[load_bank] <= head_round;
        bank_time[load_bank] <= head_time;
        bank_sequence[load_bank] <= head_sequence;
        bank_first[load_bank] <= head_first;
        bank_defects[load_bank] <= 7'd0;
        bank_edges[load_bank] <= 6'd0;
        bank_overrun[load_bank] <= 1'b0;
        bank_dropped[load_bank] <= head_dropped;
        load_bank <= head_dropped ? !load_bank : load_bank;
      end
      if (loader_done) begin
        bank_state[load_bank] <= BANK_READY;
        bank_defects[load_bank] <= loader_defects;
        bank_edges[load_bank] <= loader_edges;
        bank_overrun[load_bank] <= loader_overrun;
        bank_dropped[load_bank] <= loader_dropped;
        load_bank <= !load_bank;
      end
      if (take) begin
        bank_state[engine_bank] <= BANK_ACTIVE;
      end
      if (carry_write) begin
        bank_state[engine_bank] <= BANK_FREE;
        engine_bank <= !engine_bank;
      end
    end
  end

  // Keep the carry bits of every patch
  logic [79:0] carry [12];

  for (genvar p = 0; p < 12; p++) begin : gen_carry
    logic        gated_clk;
    logic [79:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (carry_write && carry_patch == 4'(p)),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= carry_data;
      end
    end

    assign carry[p] = stored;
  end

  // Load the idle bank, with the carry bits of its patch
  logic [79:0]  load_carry;

  always_comb begin
    load_carry = '0;
    for (int p = 0; p < 12; p++) begin
      if (bank_patch[load_bank] == 4'(p)) begin
        load_carry = carry[p];
      end
    end
  end

  logic         loader_enable;
  logic         loader_write;
  logic [7:0]   loader_address;
  logic [127:0] loader_write_data;

  match_loader u_loader (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (loader_start),
    .start_patch       (head_patch),
    .start_round       (head_round),
    .start_slot        (head_slot),
    .carry             (load_carry),
    .busy              (loader_busy),
    .done              (loader_done),
    .done_defects      (loader_defects),
    .done_edges        (loader_edges),
    .done_overrun      (loader_overrun),
    .done_dropped      (loader_dropped),
    .close_valid       (close_valid),
    .close_patch       (close_patch),
    .close_round       (close_round),
    .hist_read_request (hist_read_request),
    .hist_read_address (hist_read_address),
    .hist_read_grant   (hist_read_grant),
    .hist_read_valid   (hist_read_valid),
    .hist_read_data    (hist_read_data),
    .node_enable       (loader_enable),
    .node_write        (loader_write),
    .node_address      (loader_address),
    .node_write_data   (loader_write_data)
  );

  // Serve configuration accesses in cycles that the engine leaves free
  logic         weight_enable;
  logic         weight_write_enable;
  logic [7:0]   weight_bank_address;
  logic [63:0]  weight_bank_write_data;
  logic [63:0]  weight_bank_read_data;
  logic         serve;
  logic         core_weight_read;
  logic [7:0]   core_weight_address;

  assign serve = weight_request && !weight_done && !initializing && !core_weight_read;

  // Put the engine's read last in the select, since its address comes late from the edge description
  always_comb begin
    weight_enable = initializing || core_weight_read || serve;
    weight_write_enable = initializing || (serve && weight_write);
    weight_bank_address = initializing ? init_address : weight_address;
    weight_bank_write_data = initializing ? WEIGHT_RESET : weight_write_data;
    if (core_weight_read) begin
      weight_bank_address = core_weight_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_done <= 1'b0;
    end else begin
      weight_done <= serve;
    end
  end

  assign weight_read_data = weight_bank_read_data;

  sram_256x64 u_weight_bank (
    .clk        (clk),
    .rst        (rst),
    .enable     (weight_enable),
    .write      (weight_write_enable),
    .address    (weight_bank_address),
    .write_data (weight_bank_write_data),
    .read_data  (weight_bank_read_data)
  );

  // Run the window on the engine's bank
  logic         core_enable;
  logic         core_write;
  logic [7:0]   core_address;
  logic [127:0] core_write_data;
  logic [127:0] bank_read_data [2];
  logic         core_overrun;
  logic         core_dropped;

  match_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .take              (take),
    .take_patch        (bank_patch[engine_bank]),
    .take_round        (bank_round[engine_bank]),
    .take_sequence     (bank_sequence[engine_bank]),
    .take_first        (bank_first[engine_bank]),
    .take_defects      (bank_defects[engine_bank]),
    .take_edges        (bank_edges[engine_bank]),
    .take_overrun      (bank_overrun[engine_bank]),
    .take_dropped      (bank_dropped[engine_bank]),
    .take_bank         (engine_bank),
    .idle              (core_idle),
    .step_limit        (step_limit),
    .peel_reserve      (peel_reserve),
    .weight_read       (core_weight_read),
    .weight_address    (core_weight_address),
    .weight_read_data  (weight_bank_read_data),
    .node_enable       (core_enable),
    .node_write        (core_write),
    .node_address      (core_address),
    .node_write_data   (core_write_data),
    .node_read_data0   (bank_read_data[0]),
    .node_read_data1   (bank_read_data[1]),
    .carry_write       (carry_write),
    .carry_patch       (carry_patch),
    .carry_data        (carry_data),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .window_overrun    (core_overrun),
    .window_dropped    (core_dropped)
  );

  // Give each bank to the engine while its window is active, else to the loader if it is loading it
  for (genvar b = 0; b < 2; b++) begin : gen_node_bank
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    always_comb begin
      if (initializing) begin
        enable = 1'b1;
        write = 1'b1;
        address = init_address;
        write_data = '0;
      end else if (bank_state[b] == BANK_ACTIVE) begin
        enable = core_enable;
        write = core_write;
        address = core_address;
        write_data = core_write_data;
      end else if (load_bank == 1'(b)) begin
        enable = loader_enable;
        write = loader_write;
        address = loader_address;
        write_data = loader_write_data;
      end else begin
        enable = 1'b0;
        write = 1'b0;
        address = loader_address;
        write_data = loader_write_data;
      end
    end
  end

  sram_256x128 u_node_bank0 (
    .clk        (clk),
    .rst        (rst),
    .enable     (gen_node_bank[0].enable),
    .write      (gen_node_bank[0].write),
    .address    (gen_node_bank[0].address),
    .write_data (gen_node_bank[0].write_data),
    .read_data  (bank_read_data[0])
  );

  sram_256x128 u_node_bank1 (
    .clk        (clk),
    .rst        (rst),
    .enable     (gen_node_bank[1].enable),
    .write      (gen_node_bank[1].write),
    .address    (gen_node_bank[1].address),
    .write_data (gen_node_bank[1].write_data),
    .read_data  (bank_read_data[1])
  );


  // Report each window when its last beat is accepted
  logic [15:0] cycle_count;
  logic        emitted_overrun;
  logic        emitted_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      emission_pending <= 1'b0;
      emitted_overrun <= 1'b0;
      emitted_dropped <= 1'b0;
      cycle_count <= 16'd0;
    end else begin
      if (take) begin
        cycle_count <= 16'd1;
      end else if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (carry_write) begin
        emission_pending <= 1'b1;
        emitted_overrun <= core_overrun;
        emitted_dropped <= core_dropped;
      end else if (beat_last_accepted) begin
        emission_pending <= 1'b0;
      end
    end
  end

  // Keep each bank's wait a cycle ahead, counted to the next cycle, so that the take only selects it
  logic [15:0] bank_wait [2];
  logic [1:0]  bank_expired;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_wait[b] <= now + 16'd1 - bank_time[b];
    end
  end

  // Mark a bank whose window has waited past the time stamp's range, so that its wait saturates
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_expired <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (pop && load_bank == 1'(b)) begin
          bank_expired[b] <= head_expired;
        end else if (now + 16'd1 == bank_time[b]) begin
          bank_expired[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_emitted <= 1'b0;
      window_overrun <= 1'b0;
      window_dropped <= 1'b0;
      window_lost <= 1'b0;
      window_cycles_valid <= 1'b0;
      window_cycles <= 16'd0;
      window_wait_valid <= 1'b0;
      window_wait <= 16'd0;
    end else begin
      window_emitted <= beat_last_accepted && emission_pending;
      window_overrun <= beat_last_accepted && emission_pending && emitted_overrun;
      window_dropped <= beat_last_accepted && emission_pending && emitted_dropped;
      window_lost <= queue_lost;
      window_cycles_valid <= beat_last_accepted && emission_pending && !emitted_dropped;
      window_cycles <= cycle_count;
      window_wait_valid <= take && !bank_dropped[engine_bank];
      window_wait <= bank_expired[engine_bank] ? 16'hffff : bank_wait[engine_bank];
    end
  end

  // Hold the checks until the first reset, since a random start state can break them before it
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst === 1'b1);
    reset_seen = 1'b1;
  end

  init_before_use: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    initializing |-> !(core_enable || loader_enable || pop));

  loader_on_own_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    loader_enable |-> bank_state[load_bank] == BANK_LOADING);

endmodule
