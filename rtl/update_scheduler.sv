// Update scheduler

module update_scheduler #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   head_valid,
  input  logic                   head_close,
  input  logic                   head_silent,
  input  logic [3:0]             head_patch,
  input  logic [4:0]             head_index,
  input  logic [63:0]            head_data,
  input  logic [7:0]             head_age,
  output logic                   head_take,
  output logic                   staging_free,

  input  logic [LANES-1:0]       lane_ancilla_ready,
  input  logic [LANES-1:0]       lane_data_ready,
  output logic [LANES-1:0]       op_valid,
  output logic [LANES-1:0]       op_data,
  output logic [LANES-1:0]       op_skip,
  output logic [LANES-1:0]       op_half,
  output logic [LANES-1:0]       op_close,
  output logic [LANES-1:0]       op_merge,
  output logic [LANES-1:0][7:0]  op_llr,
  output logic [LANES-1:0][6:0]  op_index,
  output logic [LANES-1:0][1:0]  op_slot,
  output logic [7:0]             result_age,
  output logic [2:0][79:0]       slot_flips,

  output logic                   open_valid,
  output logic [1:0]             open_slot,
  output logic [3:0]             open_patch,
  output logic                   syndrome_valid,
  output logic [1:0]             syndrome_slot,
  output logic [4:0]             syndrome_beat,
  output logic [3:0]             syndrome_bits,
  output logic                   done_valid,
  output logic [1:0]             done_slot,
  output logic                   done_invalid,
  output logic                   done_silent,
  input  logic                   free_valid,
  input  logic [1:0]             free_slot,

  output logic                   previous_request,
  output logic [3:0]             previous_patch,
  output logic [1:0]             previous_tag,
  input  logic                   previous_grant,
  input  logic                   previous_valid,
  input  logic [79:0]            previous_syndrome,
  input  logic [1:0]             previous_return_tag,

  output logic                   round_span_valid,
  output logic [15:0]            round_span
);

  localparam int SLOTS = 3;
  localparam logic [6:0] PATCH_QUBITS = 7'd81;

  function automatic logic [1:0] next_slot(logic [1:0] slot);
    return slot == 2'd2 ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [7:0] saturate_increment(logic [7:0] value);
    return value == 8'hFF ? value : value + 8'd1;
  endfunction

  // Slot field reads
  function automatic logic bit_at(logic [SLOTS-1:0] bits, logic [1:0] slot);
    logic value;
    value = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot == 2'(i)) begin
        value = bits[i];
      end
    end
    return value;
  endfunction

  function automatic logic [3:0] patch_at(logic [SLOTS-1:0][3:0] patches, logic [1:0] slot);
    logic [3:0] value;
    value = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot == 2'(i)) begin
        value = patches[i];
      end
    end
    return value;
  endfunction

  function automatic logic [3:0] passed_at(logic [SLOTS-1:0][3:0] counts, logic [1:0] slot);
    logic [3:0] value;
    value = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot == 2'(i)) begin
        value = counts[i];
      end
    end
    return value;
  endfunction

  // Step a {patch, qubit} pair to the lane's next data qubit
  function automatic logic [10:0] step_qubit(logic [10:0] pair);
    logic [7:0] sum;
    sum = {1'b0, pair[6:0]} + 8'(LANES);
    if (sum >= 8'(PATCH_QUBITS)) begin
      return {pair[10:7] + 4'd1, 7'(sum - 8'(PATCH_QUBITS))};
    end
    return {pair[10:7], sum[6:0]};
  endfunction

  function automatic logic [6:0] count_at(logic [SLOTS-1:0][6:0] counts, logic [1:0] slot);
    logic [6:0] value;
    value = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot == 2'(i)) begin
        value = counts[i];
      end
    end
    return value;
  endfunction

  // Slot state

  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0][3:0]  slot_patch;
  logic [SLOTS-1:0]       slot_complete;
  logic [SLOTS-1:0]       slot_invalid;
  logic [SLOTS-1:0]       slot_silent;
  logic [SLOTS-1:0]       slot_previous_wanted;
  logic [SLOTS-1:0]       slot_previous_pending;
  logic [SLOTS-1:0]       slot_done_sent;
  logic [SLOTS-1:0]       slot_round;
  logic [SLOTS-1:0][6:0]  slot_remaining;
  logic [SLOTS-1:0]       slot_ready;

  logic             round_parity;
  logic [1:0][15:0] round_age;

  logic [1:0] allocate_pointer;
  logic [1:0] done_pointer;
  logic       open_active;
  logic [1:0] open_index;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot_ready
    assign slot_ready[slot] = slot_busy[slot] && slot_complete[slot]
                              && (slot_invalid[slot] || !slot_previous_pending[slot]);
  end

  assign staging_free = !bit_at(slot_busy, allocate_pointer);

  // Place the beat's ancillas on lanes
  function automatic int patch_offset(int patch);
    return (80 * patch) % LANES;
  endfunction

  function automatic int beat_offset(int beat);
    return (4 * beat) % LANES;
  endfunction

  logic [2:0]             patch_base;
  logic [2:0]             beat_base;
  logic [3:0]             base_sum;
  logic [2:0]             base;
  logic [LANES-1:0]       target;
  logic [LANES-1:0][1:0]  target_ancilla;

  always_comb begin
    patch_base = '0;
    beat_base = '0;
    for (int patch = 0; patch < 12; patch++) begin
      if (head_patch == 4'(patch)) begin
        patch_base = 3'(patch_offset(patch));
      end
    end
    for (int beat = 0; beat < 20; beat++) begin
      if (head_index == 5'(beat)) begin
        beat_base = 3'(beat_offset(beat));
      end
    end
  end

  assign base_sum = {1'b0, patch_base} + {1'b0, beat_base};
  assign base = base_sum >= 4'(LANES) ? 3'(base_sum - 4'(LANES)) : base_sum[2:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_target
    logic [3:0] offset;

    assign offset = 4'(lane) >= {1'b0, base} ? 4'(lane) - {1'b0, base}
                                             : 4'(lane + LANES) - {1'b0, base};
    assign target[lane] = offset < 4'd4;
    assign target_ancilla[lane] = offset[1:0];
  end

  // Take a beat or a close
  logic       beat_slot_ok;
  logic       take_beat;
  logic       take_close;
  logic       allocate;
  logic [1:0] beat_slot;
  logic       head_open_patch;

  assign head_open_patch = open_active && patch_at(slot_patch, open_index) == head_patch;
  assign beat_slot_ok = head_index != 5'd0 || staging_free;
  assign take_beat = head_valid && !head_close && beat_slot_ok
                     && (target & ~lane_ancilla_ready) == '0;
  assign take_close = head_valid && head_close && (head_open_patch || staging_free);
  assign head_take = take_beat || take_close;
  assign allocate = (take_beat && head_index == 5'd0) || (take_close && !head_open_patch);
  assign beat_slot = head_index == 5'd0 ? allocate_pointer : open_index;

  logic [LANES-1:0] target_busy;

  assign target_busy = take_beat ? target : '0;

  logic [3:0] beat_syndrome;

  for (genvar m = 0; m < 4; m++) begin : gen_syndrome
    assign beat_syndrome[m] = head_data[16 * m + 7];
  end

  // Issue whole data words of complete patches

  logic [LANES-1:0]             data_issue;
  logic [LANES-1:0]             data_skip;
  logic [LANES-1:0]             data_half;
  logic [LANES-1:0]             data_close;
  logic [LANES-1:0]             data_merge;
  logic [LANES-1:0][6:0]        data_qubit;
  logic [LANES-1:0][1:0]        data_slot;
  logic [LANES-1:0]             pass_first;
  logic [LANES-1:0]             pass_second;
  logic [LANES-1:0][1:0]        first_slot;
  logic [LANES-1:0][1:0]        second_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_data
    localparam int QUBITS = (972 - lane + LANES - 1) / LANES;

    logic [7:0] position;
    logic [3:0] first_patch;
    logic [6:0] first_qubit;
    logic [3:0] second_patch;
    logic [6:0] second_qubit;
    logic [3:0] third_patch;
    logic [6:0] third_qubit;
    logic       has_second;
    logic       first_found;
    logic       second_found;
    logic [1:0] first_index;
    logic [1:0] second_index;
    logic       first_ready;
    logic       second_ready;
    logic       first_valid;
    logic       second_valid;
    logic       word_ready;
    logic       step;
    logic       step_two;
    logic       wrap;

    // Keep the lane's next three qubits, and step ahead of them
    logic [10:0] fourth;
    logic [10:0] fifth;

    assign fourth = step_qubit({third_patch, third_qubit});
    assign fifth = step_qubit(fourth);
    assign has_second = !position[0] && position != 8'(QUBITS - 1);

    // Find the slots of the word's patches
    always_comb begin
      first_found = 1'b0;
      second_found = 1'b0;
      first_index = '0;
      second_index = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_busy[slot] && slot_patch[slot] == first_patch) begin
          first_found = 1'b1;
          first_index = 2'(slot);
        end
        if (slot_busy[slot] && slot_patch[slot] == second_patch) begin
          second_found = 1'b1;
          second_index = 2'(slot);
        end
      end
    end

    assign first_ready = first_found && bit_at(slot_ready, first_index);
    assign second_ready = !has_second || (second_found && bit_at(slot_ready, second_index));
    assign first_valid = !bit_at(slot_invalid, first_index);
    assign second_valid = has_second && !bit_at(slot_invalid, second_index);
    assign word_ready = lane_data_ready[lane] && (position[0] || (first_ready && second_ready));

    always_comb begin
      data_issue[lane] = 1'b0;
      data_skip[lane] = 1'b0;
      data_half[lane] = position[0];
      data_close[lane] = 1'b1;
      data_merge[lane] = position[0];
      data_qubit[lane] = first_qubit;
      data_slot[lane] = first_index;
      pass_first[lane] = 1'b0;
      pass_second[lane] = 1'b0;
      step_two = 1'b0;
      if (word_ready) begin
        pass_first[lane] = 1'b1;
        if (position[0]) begin
          data_issue[lane] = 1'b1;
        end else if (first_valid && second_valid) begin
          data_issue[lane] = 1'b1;
          data_close[lane] = 1'b0;
        end else begin
          pass_second[lane] = has_second;
          step_two = has_second;
          if (first_valid) begin
            data_issue[lane] = 1'b1;
          end else if (second_valid) begin
            data_issue[lane] = 1'b1;
            data_half[lane] = 1'b1;
            data_qubit[lane] = second_qubit;
            data_slot[lane] = second_index;
          end else begin
            data_skip[lane] = 1'b1;
          end
        end
      end
    end

    assign first_slot[lane] = first_index;
    assign second_slot[lane] = second_index;

    // Hand the lane to a beat's ancilla ahead of its data
    assign step = pass_first[lane] && !target_busy[lane];
    assign wrap = step_two ? position + 8'd2 >= 8'(QUBITS) : position + 8'd1 >= 8'(QUBITS);

    always_ff @(posedge clk) begin
      if (rst || (step && wrap)) begin
        position <= '0;
        {first_patch, first_qubit} <= {4'd0, 7'(lane)};
        {second_patch, second_qubit} <= {4'd0, 7'(lane + LANES)};
        {third_patch, third_qubit} <= {4'd0, 7'(lane + 2 * LANES)};
      end else if (step && step_two) begin
        position <= position + 8'd2;
        {first_patch, first_qubit} <= {third_patch, third_qubit};
        {second_patch, second_qubit} <= fourth;
        {third_patch, third_qubit} <= fifth;
      end else if (step) begin
        position <= position + 8'd1;
        {first_patch, first_qubit} <= {second_patch, second_qubit};
        {second_patch, second_qubit} <= {third_patch, third_qubit};
        {third_patch, third_qubit} <= fourth;
      end
    end
  end

  // Count data qubits passed per slot from the lane registers' copy
  logic [LANES-1:0]      passed_first;
  logic [LANES-1:0]      passed_second;
  logic [LANES-1:0][1:0] passed_first_slot;
  logic [LANES-1:0][1:0] passed_second_slot;
  logic [SLOTS-1:0][3:0] slot_passed;

  always_ff @(posedge clk) begin
    if (rst) begin
      passed_first <= '0;
      passed_second <= '0;
    end else begin
      passed_first <= pass_first & ~target_busy;
      passed_second <= pass_second & ~target_busy;
    end
  end

  always_ff @(posedge clk) begin
    passed_first_slot <= first_slot;
    passed_second_slot <= second_slot;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_passed[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (passed_first[lane] && passed_first_slot[lane] == 2'(slot)) begin
          slot_passed[slot] = slot_passed[slot] + 4'd1;
        end
        if (passed_second[lane] && passed_second_slot[lane] == 2'(slot)) begin
          slot_passed[slot] = slot_passed[slot] + 4'd1;
        end
      end
    end
  end

  // Finish slots in order
  logic done_ready;

  assign done_ready = bit_at(slot_busy, done_pointer) && bit_at(slot_complete, done_pointer)
                      && count_at(slot_remaining, done_pointer) == 7'(passed_at(slot_passed, done_pointer))
                      && !bit_at(slot_previous_pending, done_pointer)
                      && !bit_at(slot_done_sent, done_pointer);

  // Request the previous syndrome
  logic [1:0] request_index;
  logic       request_any;

  always_comb begin
    request_any = 1'b0;
    request_index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_previous_wanted[slot]) begin
        request_any = 1'b1;
        request_index = 2'(slot);
      end
    end
  end

  assign previous_request = request_any;
  assign previous_patch = patch_at(slot_patch, request_index);
  assign previous_tag = request_index;

  // Update the slots

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
      slot_complete <= '0;
      slot_invalid <= '0;
      slot_silent <= '0;
      slot_previous_wanted <= '0;
      slot_previous_pending <= '0;
      slot_done_sent <= '0;
      allocate_pointer <= '0;
      done_pointer <= '0;
      open_active <= 1'b0;
      open_index <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (free_valid && free_slot == 2'(slot)) begin
          slot_busy[slot] <= 1'b0;
        end
        if (previous_grant && request_index == 2'(slot)) begin
          slot_previous_wanted[slot] <= 1'b0;
        end
        if (previous_valid && previous_return_tag == 2'(slot)) begin
          slot_previous_pending[slot] <= 1'b0;
        end
      end

      if (allocate) begin
        slot_busy[allocate_pointer] <= 1'b1;
        slot_complete[allocate_pointer] <= take_close;
        slot_invalid[allocate_pointer] <= take_close;
        slot_silent[allocate_pointer] <= take_close && head_silent;
        slot_previous_wanted[allocate_pointer] <= take_beat;
        slot_previous_pending[allocate_pointer] <= take_beat;
        slot_done_sent[allocate_pointer] <= 1'b0;
        allocate_pointer <= next_slot(allocate_pointer);
      end

      if (take_beat && head_index == 5'd0) begin
        open_active <= 1'b1;
        open_index <= allocate_pointer;
      end
      if (take_beat && head_index == 5'd19) begin
        slot_complete[beat_slot] <= 1'b1;
        open_active <= 1'b0;
      end
      if (take_close && head_open_patch) begin
        slot_complete[open_index] <= 1'b1;
        slot_invalid[open_index] <= 1'b1;
        slot_silent[open_index] <= head_silent;
        open_active <= 1'b0;
      end

      if (done_ready) begin
        slot_done_sent[done_pointer] <= 1'b1;
        done_pointer <= next_slot(done_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate && allocate_pointer == 2'(slot)) begin
        slot_remaining[slot] <= PATCH_QUBITS;
      end else begin
        slot_remaining[slot] <= slot_remaining[slot] - 7'(slot_passed[slot]);
      end
    end
  end

  // Collect flipped checks per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_flips
    logic        clear;
    logic        beat_hit;
    logic        previous_hit;
    logic        load;
    logic        flips_clk;
    logic [79:0] beat_bits;
    logic [79:0] flips_n;

    assign clear = allocate && allocate_pointer == 2'(slot);
    assign beat_hit = take_beat && beat_slot == 2'(slot);
    assign previous_hit = previous_valid && previous_return_tag == 2'(slot);
    assign load = clear || beat_hit || previous_hit;

    always_comb begin
      beat_bits = '0;
      for (int beat = 0; beat < 20; beat++) begin
        if (beat_hit && head_index == 5'(beat)) begin
          beat_bits[4 * beat +: 4] = beat_syndrome;
        end
      end
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (flips_clk)
    );

    // Hold the flips inverted, as the lanes' check selects take them without inverters
    always_ff @(posedge flips_clk) begin
      if (rst) begin
        flips_n <= '1;
      end else begin
        flips_n <= ~((clear ? '0 : ~flips_n) ^ beat_bits ^ (previous_hit ? previous_syndrome : '0));
      end
    end

    logic [3:0] patch;
    logic       round;

    always_ff @(posedge flips_clk) begin
      if (clear) begin
        patch <= head_patch;
        round <= head_patch == 4'd0 ? !round_parity : round_parity;
      end
    end

    assign slot_patch[slot] = patch;
    assign slot_round[slot] = round;

    assign slot_flips[slot] = ~flips_n;
  end

  // Load the lane registers

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= '0;
    end else begin
      op_valid <= target_busy | data_issue | data_skip;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_register
    always_ff @(posedge clk) begin
      op_data[lane] <= !target_busy[lane];
      op_skip[lane] <= data_skip[lane];
      op_half[lane] <= data_half[lane];
      op_close[lane] <= data_close[lane];
      op_merge[lane] <= data_merge[lane];
      op_llr[lane] <= head_data[16 * target_ancilla[lane] + 8 +: 8];
      op_index[lane] <= target_busy[lane] ? {head_index, target_ancilla[lane]} : data_qubit[lane];
      op_slot[lane] <= target_busy[lane] ? beat_slot : data_slot[lane];
    end
  end

  // Age the beat through the lane register and the lanes' three stages, which every lane shares
  logic [7:0] op_age;
  logic [7:0] s1_age;
  logic [7:0] s2_age;

  always_ff @(posedge clk) begin
    op_age <= saturate_increment(head_age);
    s1_age <= saturate_increment(op_age);
    s2_age <= saturate_increment(s1_age);
    result_age <= saturate_increment(s2_age);
  end

  // Report slot events

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      syndrome_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      open_valid <= allocate;
      syndrome_valid <= take_beat;
      done_valid <= done_ready;
    end
  end

  always_ff @(posedge clk) begin
    open_slot <= allocate_pointer;
    open_patch <= head_patch;
    syndrome_slot <= beat_slot;
    syndrome_beat <= head_index;
    syndrome_bits <= beat_syndrome;
    done_slot <= done_pointer;
    done_invalid <= bit_at(slot_invalid, done_pointer);
    done_silent <= bit_at(slot_silent, done_pointer);
  end

  // Measure each round's issue span
  always_ff @(posedge clk) begin
    if (rst) begin
      round_parity <= 1'b0;
      round_span_valid <= 1'b0;
    end else begin
      if (allocate && head_patch == 4'd0) begin
        round_parity <= !round_parity;
      end
      round_span_valid <= done_ready && patch_at(slot_patch, done_pointer) == 4'd11;
    end
  end

  // Count each round's age from its first allocation, saturating so that a long pause reads as the field's maximum
  always_ff @(posedge clk) begin
    if (rst) begin
      round_age <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (allocate && head_patch == 4'd0 && 1'(r) == !round_parity) begin
          round_age[r] <= 16'd1;
        end else if (round_age[r] != 16'hffff) begin
          round_age[r] <= round_age[r] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    round_span <= round_age[bit_at(slot_round, done_pointer)];
  end

  // Staging checks

  // Hold the checks until the first reset, since a random start state can break them before it
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst === 1'b1);
    reset_seen = 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                   allocate |-> !bit_at(slot_busy, allocate_pointer))
    else $error("staging words overflow");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                   take_beat && head_index != 5'd0 |-> head_open_patch)
    else $error("beat of a patch that is not open");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                   free_valid |-> bit_at(slot_busy, free_slot) && bit_at(slot_done_sent, free_slot))
    else $error("staging word freed before it was finished");

endmodule
