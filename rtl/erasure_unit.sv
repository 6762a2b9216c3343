// Erasure staging

module erasure_unit #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   open_valid,
  input  logic [1:0]             open_slot,
  input  logic [3:0]             open_patch,
  input  logic                   syndrome_valid,
  input  logic [1:0]             syndrome_slot,
  input  logic [4:0]             syndrome_beat,
  input  logic [3:0]             syndrome_bits,
  input  logic                   done_valid,
  input  logic [1:0]             done_slot,
  input  logic                   done_invalid,
  input  logic                   done_silent,

  input  logic [LANES-1:0]       flag_valid,
  input  logic [LANES-1:0]       flag_data,
  input  logic [LANES-1:0][6:0]  flag_index,
  input  logic [LANES-1:0][1:0]  flag_slot,
  input  logic [LANES-1:0]       flag_value,
  input  logic [LANES-1:0]       lane_latency_valid,
  input  logic [LANES-1:0][7:0]  lane_latency,

  output logic                   stage_valid,
  output logic                   stage_invalid,
  output logic                   stage_silent,
  output logic [3:0]             stage_patch,
  output logic [240:0]           stage_word,
  input  logic                   stage_take,
  output logic                   free_valid,
  output logic [1:0]             free_slot,

  output logic                   latency_valid,
  output logic [7:0]             latency
);

  localparam int SLOTS = 3;

  // Offer a word three cycles after its done event, when the flags of its last update
  // have arrived
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  logic [SLOTS-1:0][240:0] word;
  logic [SLOTS-1:0][3:0]   patch;
  logic [SLOTS-1:0]        invalid;
  logic [SLOTS-1:0]        silent;
  logic [SLOTS-1:0]        waiting;
  logic [SLOTS-1:0][1:0]   settle;
  logic [1:0]              head;

  // Collect syndrome bits and flags
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic         clear;
    logic         syndrome_hit;
    logic [LANES-1:0] flag_hit;
    logic         load;
    logic         word_clk;
    logic [240:0] set_bits;
    logic [240:0] stored;

    assign clear = open_valid && open_slot == 2'(slot);
    assign syndrome_hit = syndrome_valid && syndrome_slot == 2'(slot);

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_hit
      assign flag_hit[lane] = flag_valid[lane] && flag_value[lane] && flag_slot[lane] == 2'(slot);
    end

    assign load = clear || syndrome_hit || flag_hit != '0;

    always_comb begin
      set_bits = '0;
      for (int beat = 0; beat < 20; beat++) begin
        if (syndrome_hit && syndrome_beat == 5'(beat)) begin
          set_bits[4 * beat +: 4] = syndrome_bits;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int qubit = 0; qubit < 81; qubit++) begin
          if (flag_hit[lane] && flag_data[lane] && flag_index[lane] == 7'(qubit)) begin
            set_bits[80 + qubit] = 1'b1;
          end
        end
        for (int check = 0; check < 80; check++) begin
          if (flag_hit[lane] && !flag_data[lane] && flag_index[lane] == 7'(check)) begin
            set_bits[161 + check] = 1'b1;
          end
        end
      end
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= (clear ? '0 : stored) | set_bits;
      end
    end

    logic [3:0] stored_patch;

    always_ff @(posedge word_clk) begin
      if (clear) begin
        stored_patch <= open_patch;
      end
    end

    assign patch[slot] = stored_patch;

    assign word[slot] = stored;
  end

  // Offer the oldest finished word
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      settle <= '0;
      invalid <= '0;
      silent <= '0;
      head <= '0;
      free_valid <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (settle[slot] != '0) begin
          settle[slot] <= settle[slot] - 2'd1;
        end
        if (done_valid && done_slot == 2'(slot)) begin
          waiting[slot] <= 1'b1;
          settle[slot] <= SETTLE_CYCLES;
          invalid[slot] <= done_invalid;
          silent[slot] <= done_silent;
        end
      end
      if (stage_valid && stage_take) begin
        waiting[head] <= 1'b0;
        head <= head == 2'd2 ? 2'd0 : head + 2'd1;
      end
      free_valid <= stage_valid && stage_take;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= head;
  end

  always_comb begin
    stage_valid = waiting[0] && settle[0] == '0;
    stage_invalid = invalid[0];
    stage_silent = silent[0];
    stage_patch = patch[0];
    stage_word = word[0];
    for (int slot = 1; slot < SLOTS; slot++) begin
      if (head == 2'(slot)) begin
        stage_valid = waiting[slot] && settle[slot] == '0;
        stage_invalid = invalid[slot];
        stage_silent = silent[slot];
        stage_patch = patch[slot];
        stage_word = word[slot];
      end
    end
  end

  // Keep the cycle's worst latency, pairs first
  localparam int PAIRS = (LANES + 1) / 2;

  logic [PAIRS-1:0][7:0] pair_worst;
  logic [PAIRS-1:0]      pair_valid;
  logic [7:0]            worst;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    logic [7:0] first;
    logic       first_valid;
    logic [7:0] second;
    logic       second_valid;

    assign first = lane_latency[2 * pair];
    assign first_valid = lane_latency_valid[2 * pair];

    if (2 * pair + 1 < LANES) begin : gen_second
      assign second = lane_latency[2 * pair + 1];
      assign second_valid = lane_latency_valid[2 * pair + 1];
    end else begin : gen_no_second
      assign second = '0;
      assign second_valid = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pair_valid[pair] <= 1'b0;
      end else begin
        pair_valid[pair] <= first_valid || second_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (second_valid && (!first_valid || second > first)) begin
        pair_worst[pair] <= second;
      end else begin
        pair_worst[pair] <= first;
      end
    end
  end

  always_comb begin
    worst = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair_valid[pair] && pair_worst[pair] > worst) begin
        worst = pair_worst[pair];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_valid <= 1'b0;
      latency <= '0;
    end else begin
      latency_valid <= pair_valid != '0;
      latency <= worst;
    end
  end

  // Staging checks

  // Hold the checks until the first reset, since a random start state can break them before it
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst === 1'b1);
    reset_seen = 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                   open_valid |-> (waiting & (3'b001 << open_slot)) == '0)
    else $error("staging word opened while still waiting to be written");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                   done_valid |-> done_slot == head || (waiting & (3'b001 << head)) != '0)
    else $error("staging words finished out of order");

endmodule
