// Register file, clk_core side

module config_registers #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   request,
  input  logic                   request_write,
  input  logic [15:0]            request_address,
  input  logic [31:0]            request_write_data,
  input  logic                   port_reset,
  output logic                   done,
  output logic                   port_reset_seen,
  output logic [31:0]            read_data,

  output logic                   cfg_run,
  output logic                   init_done,
  output logic [11:0]            trans_00,
  output logic [11:0]            trans_01,
  output logic [11:0]            trans_10,
  output logic [11:0]            trans_11,
  output logic [11:0]            threshold_ancilla,
  output logic [11:0]            threshold_data,
  output logic [4:0][23:0]       data_evidence,
  output logic [9:0]             step_limit,
  output logic [9:0]             peel_reserve,

  output logic                   weight_request,
  output logic                   weight_write,
  output logic [7:0]             weight_address,
  output logic [63:0]            weight_write_data,
  input  logic                   weight_done,
  input  logic [63:0]            weight_read_data,

  input  logic [LANES:0]         front_init_done,
  input  logic                   engine_init_done,
  input  logic                   ingress_running,
  input  logic                   framing_error,
  input  logic                   window_emitted,
  input  logic                   window_overrun,
  input  logic                   window_dropped,
  input  logic                   window_lost,
  input  logic [LANES-1:0]       update_valid,
  input  logic [LANES-1:0][24:0] update_result,
  input  logic                   round_span_valid,
  input  logic [15:0]            round_span,
  input  logic                   latency_valid,
  input  logic [7:0]             latency,
  input  logic                   window_cycles_valid,
  input  logic [15:0]            window_cycles,
  input  logic                   window_wait_valid,
  input  logic [15:0]            window_wait
);

  localparam logic [31:0] ID = 32'h4844_0001;
  localparam logic [31:0] WEIGHT_RESET = 32'h2222_2222;

  // Synchronize the port's levels
  logic request_sync;
  logic port_reset_sync;

  sync_bit #(
    .STAGES (3)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  sync_bit #(
    .STAGES (3)
  ) u_port_reset_sync (
    .clk      (clk),
    .async_in (port_reset),
    .sync_out (port_reset_sync)
  );

  // Return the port reset
  always_ff @(posedge clk) begin
    if (rst) begin
      port_reset_seen <= 1'b0;
    end else begin
      port_reset_seen <= port_reset_sync;
    end
  end

  // Combine the initialization flags
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &front_init_done & engine_init_done;
    end
  end

  // Access states
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    WEIGHT,
    FINISHED
  } state_t;

  state_t state;
  state_t state_next;

  logic start;

  assign start = (state == IDLE) & request_sync & ~port_reset_sync & init_done;

  // Capture the held request
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .force_on    (1'b0),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_write_data <= request_write_data;
  end

  // Decode the address during DECODE
  logic       low_page;
  logic       is_weight;
  logic       weight_access;
  logic [4:0] index;

  always_ff @(posedge clk) begin
    low_page <= access_address[15:5] == 11'd0;
    is_weight <= (access_address[15:9] == 7'h08) & (access_address[8:1] < 8'd192);
  end

  assign index = access_address[4:0];
  assign weight_access = is_weight & (~access_write | access_address[0]);

  logic write_access;
  logic read_access;

  assign write_access = (state == ACCESS) & access_write;
  assign read_access = (state == ACCESS) & ~access_write & ~weight_access;

  logic write_low;

  assign write_low = write_access & low_page;

  // Drop the acknowledge of an access that a port reset overtook
  logic abandoned;

  always_ff @(posedge clk) begin
    if (rst) begin
      abandoned <= 1'b0;
    end else begin
      abandoned <= (state == DECODE || state == ACCESS || state == WEIGHT) & (abandoned | port_reset_sync);
    end
  end

  // Step the access
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        state_next = ACCESS;
      end
      ACCESS: begin
        if (weight_access) begin
          state_next = WEIGHT;
        end else if (abandoned | port_reset_sync) begin
          state_next = IDLE;
        end else begin
          state_next = FINISHED;
        end
      end
      WEIGHT: begin
        if (weight_done) begin
          if (abandoned | port_reset_sync) begin
            state_next = IDLE;
          end else begin
            state_next = FINISHED;
          end
        end
      end
      FINISHED: begin
        if (~request_sync | port_reset_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      state <= state_next;
      done <= state_next == FINISHED;
    end
  end

  // Drive the weight word access
  logic [31:0] holding;

  assign weight_request = state == WEIGHT;
  assign weight_write = access_write;
  assign weight_address = access_address[8:1];
  assign weight_write_data = {access_write_data, holding};

  // Load the holding register from half 0
  logic holding_write;
  logic holding_clk;

  assign holding_write = write_access & is_weight & ~access_address[0];

  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (holding_write),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (rst) begin
      holding <= WEIGHT_RESET;
    end else begin
      holding <= access_write_data;
    end
  end

  // Run bit
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_run <= 1'b0;
    end else if (write_low & (index == 5'h01)) begin
      cfg_run <= access_write_data[0];
    end
  end

  // Sticky status bits
  logic       status_overrun;
  logic       status_dropped;
  logic       status_framing;
  logic [2:0] status_clear;

  assign status_clear = {3{write_low & (index == 5'h02)}} & access_write_data[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      status_overrun <= 1'b0;
      status_dropped <= 1'b0;
      status_framing <= 1'b0;
    end else begin
      status_overrun <= window_overrun | (status_overrun & ~status_clear[0]);
      status_dropped <= window_dropped | window_lost | (status_dropped & ~status_clear[1]);
      status_framing <= framing_error | (status_framing & ~status_clear[2]);
    end
  end

  // Settings at 0x0010 to 0x0017
  localparam int SETTINGS = 8;
  localparam int SETTING_WIDTH [SETTINGS] = '{12, 12, 12, 12, 12, 12, 10, 10};
  localparam logic [11:0] SETTING_RESET [SETTINGS] = '{
    12'd0, 12'd442, 12'd147, 12'd7, 12'd64, 12'd64, 12'd600, 12'd64
  };

  logic [11:0] setting [SETTINGS];

  for (genvar s = 0; s < SETTINGS; s++) begin : gen_setting
    localparam int WIDTH = SETTING_WIDTH[s];

    logic             setting_write;
    logic             setting_clk;
    logic [WIDTH-1:0] value;

    assign setting_write = write_low & (index == 5'(16 + s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (setting_write),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (setting_clk)
    );

    always_ff @(posedge setting_clk) begin
      if (rst) begin
        value <= SETTING_RESET[s][WIDTH-1:0];
      end else begin
        value <= access_write_data[WIDTH-1:0];
      end
    end

    assign setting[s] = 12'(value);
  end

  assign trans_00 = setting[0];
  assign trans_01 = setting[1];
  assign trans_10 = setting[2];
  assign trans_11 = setting[3];
  assign threshold_ancilla = setting[4];
  assign threshold_data = setting[5];
  assign step_limit = setting[6][9:0];
  assign peel_reserve = setting[7][9:0];

  // Data evidence pairs at 0x0018 to 0x001C, kept as {A1, A0}
  localparam int EVIDENCE = 5;
  localparam logic [23:0] EVIDENCE_RESET [EVIDENCE] = '{
    {12'd192, 12'd0},
    {12'd64, 12'd0},
    {12'd0, 12'd64},
    {12'd0, 12'd192},
    {12'd0, 12'd320}
  };

  for (genvar f = 0; f < EVIDENCE; f++) begin : gen_evidence
    logic        evidence_write;
    logic        evidence_clk;
    logic [23:0] value;

    assign evidence_write = write_low & (index == 5'(24 + f));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (evidence_write),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (evidence_clk)
    );

    always_ff @(posedge evidence_clk) begin
      if (rst) begin
        value <= EVIDENCE_RESET[f];
      end else begin
        value <= {access_write_data[27:16], access_write_data[11:0]};
      end
    end

    assign data_evidence[f] = value;
  end

  // Saturating event counters at 0x0003 to 0x0006
  localparam int COUNTERS = 4;

  logic [1:0]  count_step [COUNTERS];
  logic [15:0] count [COUNTERS];

  // Count a lost window and an emitted dropped window that meet in one cycle as two drops
  assign count_step[0] = {1'b0, framing_error};
  assign count_step[1] = {window_dropped & window_lost, window_dropped ^ window_lost};
  assign count_step[2] = {1'b0, window_overrun};
  assign count_step[3] = {1'b0, window_emitted};

  for (genvar c = 0; c < COUNTERS; c++) begin : gen_counter
    logic        counter_clk;
    logic [15:0] value;
    logic [16:0] sum;

    assign sum = {1'b0, value} + {15'd0, count_step[c]};

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|count_step[c] & ~&value),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= sum[16] ? 16'hffff : sum[15:0];
      end
    end

    assign count[c] = value;
  end

  // Sum the lanes' updates in pairs
  // Register the pair sums first, so that the accumulate is one short
  // carry-save add.
  localparam int PAIRS = (LANES + 1) / 2;

  logic [PAIRS-1:0][25:0] pair_next;
  logic [PAIRS-1:0][25:0] pair_sum;
  logic                   pair_valid;
  logic                   pair_clk;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_next[p] = update_valid[2 * p] ? 26'(update_result[2 * p]) : 26'd0;
      if (2 * p + 1 < LANES) begin
        if (update_valid[2 * p + 1]) begin
          pair_next[p] = pair_next[p] + 26'(update_result[2 * p + 1]);
        end
      end
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (|update_valid),
    .force_on    (1'b0),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sum <= pair_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= |update_valid;
    end
  end

  // Accumulate the update signature
  logic [31:0] signature;
  logic [31:0] signature_next;
  logic        signature_clk;

  always_comb begin
    signature_next = signature;
    for (int p = 0; p < PAIRS; p++) begin
      signature_next = signature_next + 32'(pair_sum[p]);
    end
  end

  clock_gate u_signature_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    if (rst) begin
      signature <= '0;
    end else begin
      signature <= signature_next;
    end
  end

  // Performance maxima at 0x0008 to 0x000B
  localparam int MONITORS = 4;
  localparam int MONITOR_WIDTH [MONITORS] = '{16, 16, 16, 8};

  logic [MONITORS-1:0] sample_valid;
  logic [15:0]         sample [MONITORS];
  logic [15:0]         maximum [MONITORS];

  assign sample_valid = {latency_valid, window_wait_valid, window_cycles_valid, round_span_valid};
  assign sample[0] = round_span;
  assign sample[1] = window_cycles;
  assign sample[2] = window_wait;
  assign sample[3] = 16'(latency);

  for (genvar m = 0; m < MONITORS; m++) begin : gen_monitor
    localparam int WIDTH = MONITOR_WIDTH[m];

    logic             raise;
    logic             monitor_clk;
    logic [WIDTH-1:0] value;

    assign raise = sample_valid[m] & (sample[m][WIDTH-1:0] > value);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (raise),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (monitor_clk)
    );

    always_ff @(posedge monitor_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= sample[m][WIDTH-1:0];
      end
    end

    assign maximum[m] = 16'(value);
  end

  // Select the register read
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (index)
      5'h00: register_value = ID;
      5'h01: register_value = 32'(cfg_run);
      5'h02: register_value = {22'd0, ingress_running, init_done, 5'd0, status_framing, status_dropped, status_overrun};
      5'h03: register_value = 32'(count[0]);
      5'h04: register_value = 32'(count[1]);
      5'h05: register_value = 32'(count[2]);
      5'h06: register_value = 32'(count[3]);
      5'h07: register_value = signature;
      5'h08: register_value = 32'(maximum[0]);
      5'h09: register_value = 32'(maximum[1]);
      5'h0A: register_value = 32'(maximum[2]);
      5'h0B: register_value = 32'(maximum[3]);
      5'h10: register_value = 32'(setting[0]);
      5'h11: register_value = 32'(setting[1]);
      5'h12: register_value = 32'(setting[2]);
      5'h13: register_value = 32'(setting[3]);
      5'h14: register_value = 32'(setting[4]);
      5'h15: register_value = 32'(setting[5]);
      5'h16: register_value = 32'(setting[6]);
      5'h17: register_value = 32'(setting[7]);
      5'h18: register_value = {4'd0, data_evidence[0][23:12], 4'd0, data_evidence[0][11:0]};
      5'h19: register_value = {4'd0, data_evidence[1][23:12], 4'd0, data_evidence[1][11:0]};
      5'h1A: register_value = {4'd0, data_evidence[2][23:12], 4'd0, data_evidence[2][11:0]};
      5'h1B: register_value = {4'd0, data_evidence[3][23:12], 4'd0, data_evidence[3][11:0]};
      5'h1C: register_value = {4'd0, data_evidence[4][23:12], 4'd0, data_evidence[4][11:0]};
      default: register_value = '0;
    endcase
  end

  // Capture the read data
  // The read data has no reset: it is qualified by done and must stay put
  // through a core reset that follows a finished read.
  logic read_capture;
  logic read_clk;

  assign read_capture = read_access | ((state == WEIGHT) & weight_done & ~access_write);

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_capture),
    .force_on    (1'b0),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == WEIGHT) begin
      read_data <= access_address[0] ? weight_read_data[63:32] : weight_read_data[31:0];
    end else begin
      read_data <= low_page ? register_value : 32'd0;
    end
  end

  // Hold the checks until the first reset, since a random start state can break them before it
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst === 1'b1);
    reset_seen = 1'b1;
  end

  // Check the handshake
  one_access_at_a_time: assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    $rose(request_sync) |-> !done
  );

  weight_request_held: assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    weight_request && !weight_done |=> weight_request && $stable(weight_address) && $stable(weight_write_data)
  );

endmodule
