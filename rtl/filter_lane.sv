// Filter lane

module filter_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output logic              init_done,

  input  logic [11:0]       trans_00,
  input  logic [11:0]       trans_01,
  input  logic [11:0]       trans_10,
  input  logic [11:0]       trans_11,
  input  logic [11:0]       threshold_ancilla,
  input  logic [11:0]       threshold_data,
  input  logic [4:0][23:0]  data_evidence,

  input  logic              op_valid,
  input  logic              op_data,
  input  logic              op_skip,
  input  logic              op_half,
  input  logic              op_close,
  input  logic              op_merge,
  input  logic [7:0]        op_llr,
  input  logic [6:0]        op_index,
  input  logic [1:0]        op_slot,
  input  logic [7:0]        result_age,
  output logic              ancilla_ready,
  output logic              data_ready,
  input  logic              resync_valid,
  input  logic [3:0]        resync_patch,
  input  logic [2:0][79:0]  slot_flips,

  output logic              bank_enable,
  output logic              bank_write,
  output logic [7:0]        bank_address,
  output logic [63:0]       bank_write_data,
  // Bits 31:25 of each half are always written zero and are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       bank_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic              flag_valid,
  output logic              flag_data,
  output logic [6:0]        flag_index,
  output logic [1:0]        flag_slot,
  output logic              flag_value,

  output logic              update_valid,
  output logic [24:0]       update_result,
  output logic              latency_valid,
  output logic [7:0]        latency
);

  localparam int ANCILLA_WORDS = 480 / LANES;
  localparam int DATA_QUBITS = (972 - LANE + LANES - 1) / LANES;
  localparam int DATA_WORDS = (DATA_QUBITS + 1) / 2;
  localparam logic [7:0] DATA_BASE = 8'd128;
  localparam logic [24:0] PRIOR = {1'b0, 12'd640, 12'd0};
  localparam logic [12:0] COST_MAX = 13'd4095;

  // Patch layout
  function automatic logic is_check(int row, int column);
    logic bulk;
    logic x_edge;
    logic z_edge;
    bulk = row >= 0 && row <= 7 && column >= 0 && column <= 7;
    x_edge = column >= 0 && column <= 7
             && ((row == -1 && column % 2 == 1) || (row == 8 && column % 2 == 0));
    z_edge = row >= 0 && row <= 7
             && ((column == -1 && row % 2 == 0) || (column == 8 && row % 2 == 1));
    return bulk || x_edge || z_edge;
  endfunction

  function automatic logic is_x_check(int row, int column);
    return ((row + column) & 1) == 0;
  endfunction

  // Number the checks X first, each type in row and then column order
  function automatic logic [9:0][9:0][6:0] check_numbers();
    logic [9:0][9:0][6:0] numbers;
    int x_count;
    int z_count;
    numbers = '0;
    x_count = 0;
    z_count = 40;
    for (int row = -1; row <= 8; row++) begin
      for (int column = -1; column <= 8; column++) begin
        if (is_check(row, column) && is_x_check(row, column)) begin
          numbers[row + 1][column + 1] = 7'(x_count);
          x_count++;
        end
        if (is_check(row, column) && !is_x_check(row, column)) begin
          numbers[row + 1][column + 1] = 7'(z_count);
          z_count++;
        end
      end
    end
    return numbers;
  endfunction

  localparam logic [9:0][9:0][6:0] CHECK_NUMBER = check_numbers();

  // First ancilla position of a patch
  function automatic int first_position(int patch);
    return patch == 0 ? 0 : (80 * patch - LANE + LANES - 1) / LANES;
  endfunction

  function automatic logic [7:0] saturate_increment(logic [7:0] value);
    return value == 8'hFF ? value : value + 8'd1;
  endfunction

  // Initialization

  logic [7:0] init_count;
  logic       init_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 8'd1;
      init_done <= init_count == 8'hFF;
    end
  end

  assign init_active = !init_done;

  // Prefetch buffers, ancilla then data

  localparam int ENTRIES = 3;

  logic [1:0][ENTRIES-1:0][49:0] buffer_word;
  logic [1:0][ENTRIES-1:0][7:0]  buffer_address;
  logic [1:0][1:0]       buffer_count;
  logic [1:0][6:0]       fetch_index;
  logic [1:0]            push;
  logic [1:0]            pop;
  logic [1:0][1:0]       reserved;
  logic [1:0]            fetch_wanted;

  logic       read_issue;
  logic       read_kind;
  logic       read_tag_valid;
  logic       read_tag_kind;
  logic [7:0] read_tag_address;
  logic       return_valid;
  logic       return_kind;
  logic [7:0] return_address_n;

  // Refetch after a patch jump
  logic       flush;
  logic [7:0] resync_position;

  assign flush = resync_valid;

  always_comb begin
    resync_position = '0;
    for (int patch = 0; patch < 12; patch++) begin
      if (resync_patch == 4'(patch)) begin
        resync_position = 8'(first_position(patch));
      end
    end
  end

  assign push[0] = return_valid && !return_kind && !flush;
  assign push[1] = return_valid && return_kind;

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      reserved[kind] = buffer_count[kind] - {1'b0, pop[kind]}
                       + {1'b0, read_tag_valid && read_tag_kind == kind[0]}
                       + {1'b0, return_valid && return_kind == kind[0]};
    end
  end

  // Report buffered words
  assign ancilla_ready = !flush && (buffer_count[0] - {1'b0, pop[0]} + {1'b0, push[0]}) != 2'd0;
  assign data_ready = (buffer_count[1] - {1'b0, pop[1]} + {1'b0, push[1]}) != 2'd0;

  // Shift the buffers on a pop so that the oldest word is always entry 0
  for (genvar kind = 0; kind < 2; kind++) begin : gen_buffer
    logic [1:0] push_entry;

    assign push_entry = buffer_count[kind] - {1'b0, pop[kind]};

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
      logic        take_push;
      logic        take_shift;
      logic        load;
      logic        entry_clk;
      logic [49:0] next_word;
      logic [7:0]  next_address;

      assign take_push = push[kind] && push_entry == 2'(entry);
      assign load = take_push || take_shift;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
        .force_on    (rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (entry + 1 < ENTRIES) begin : gen_shift
        assign take_shift = pop[kind] && 2'(entry + 1) < buffer_count[kind];
        assign next_word = take_push ? {bank_read_data[56:32], bank_read_data[24:0]} : buffer_word[kind][entry + 1];
        assign next_address = take_push ? ~return_address_n : buffer_address[kind][entry + 1];
      end else begin : gen_last
        assign take_shift = 1'b0;
        assign next_word = {bank_read_data[56:32], bank_read_data[24:0]};
        assign next_address = ~return_address_n;
      end

      // Hold entries 0 and 2 inverted, so that every shift and the read of entry 0 take a flop's
      // inverted output as it is
      if (entry % 2 == 0) begin : gen_inverted
        logic [49:0] word_n;
        logic [7:0]  address_n;

        always_ff @(posedge entry_clk) begin
          word_n <= ~next_word;
          address_n <= ~next_address;
        end

        assign buffer_word[kind][entry] = ~word_n;
        assign buffer_address[kind][entry] = ~address_n;
      end else begin : gen_plain
        logic [49:0] word;
        logic [7:0]  address;

        always_ff @(posedge entry_clk) begin
          word <= next_word;
          address <= next_address;
        end

        assign buffer_word[kind][entry] = word;
        assign buffer_address[kind][entry] = address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      fetch_index <= '0;
    end else begin
      for (int kind = 0; kind < 2; kind++) begin
        buffer_count[kind] <= buffer_count[kind] - {1'b0, pop[kind]} + {1'b0, push[kind]};
      end

      if (read_issue && !read_kind) begin
        fetch_index[0] <= fetch_index[0] == 7'(ANCILLA_WORDS - 1) ? '0 : fetch_index[0] + 7'd1;
      end
      if (read_issue && read_kind) begin
        fetch_index[1] <= fetch_index[1] == 7'(DATA_WORDS - 1) ? '0 : fetch_index[1] + 7'd1;
      end

      if (flush) begin
        buffer_count[0] <= '0;
        fetch_index[0] <= resync_position[7:1];
      end
    end
  end

  // Enter from the lane register

  logic        ancilla_open;
  logic [7:0]  ancilla_position;
  logic        entry_valid;
  logic        entry_kind;
  logic        entry_half;
  logic        entry_close;
  logic        entry_merge;
  logic        entry_second_ancilla;
  logic [49:0] entry_word;
  logic [7:0]  entry_address;
  logic [23:0] entry_own;
  logic [24:0] entry_other;

  assign entry_kind = op_data;
  assign entry_valid = op_valid && !(op_data && op_skip);
  assign entry_half = op_data ? op_half : ancilla_position[0];
  assign entry_close = op_data ? op_close : ancilla_position[0];
  assign entry_merge = op_data ? op_merge : ancilla_open && ancilla_position[0];

  assign entry_word = buffer_word[entry_kind][0];
  assign entry_address = buffer_address[entry_kind][0];

  assign entry_own = entry_half ? entry_word[48:25] : entry_word[23:0];
  assign entry_other = entry_half ? entry_word[24:0] : entry_word[49:25];
  assign entry_second_ancilla = op_valid && !op_data && ancilla_position[0];

  assign pop[0] = op_valid && !op_data && ancilla_position[0];
  assign pop[1] = op_valid && op_data && (op_close || op_skip);

  always_ff @(posedge clk) begin
    if (rst) begin
      ancilla_position <= '0;
      ancilla_open <= 1'b0;
    end else if (flush) begin
      ancilla_position <= resync_position;
      ancilla_open <= 1'b0;
    end else if (op_valid && !op_data) begin
      ancilla_position <= ancilla_position == 8'(2 * ANCILLA_WORDS - 1)
                          ? '0 : ancilla_position + 8'd1;
      ancilla_open <= !ancilla_position[0];
    end
  end

  // Stage 1, transition sums

  logic              s1_valid;
  logic              s1_kind;
  logic              s1_half;
  logic              s1_close;
  logic              s1_merge;
  logic              s1_pair_pending;
  logic [6:0]        s1_index;
  logic [1:0]        s1_slot;
  logic [7:0]        s1_address;
  logic [24:0]       s1_other;
  logic [7:0]        s1_llr;
  logic [1:0][12:0]  s1_from_kept;
  logic [1:0][12:0]  s1_from_leaked;

  logic [1:0][12:0]  entry_from_kept;
  logic [1:0][12:0]  entry_from_leaked;

  assign entry_from_kept[0] = {1'b0, entry_own[11:0]} + {1'b0, trans_00};
  assign entry_from_leaked[0] = {1'b0, entry_own[23:12]} + {1'b0, trans_10};
  assign entry_from_kept[1] = {1'b0, entry_own[11:0]} + {1'b0, trans_01};
  assign entry_from_leaked[1] = {1'b0, entry_own[23:12]} + {1'b0, trans_11};

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= entry_kind;
    s1_half <= entry_half;
    s1_close <= entry_close;
    s1_merge <= entry_merge;
    s1_pair_pending <= !entry_kind && !entry_half;
    s1_index <= op_index;
    s1_slot <= op_slot;
    s1_address <= entry_address;
    s1_other <= entry_other;
    s1_llr <= op_llr;
    for (int i = 0; i < 2; i++) begin
      s1_from_kept[i] <= entry_from_kept[i];
      s1_from_leaked[i] <= entry_from_leaked[i];
    end
  end

  // Stage 2, minimum and correction

  logic              s2_valid;
  logic              s2_kind;
  logic              s2_half;
  logic              s2_close;
  logic              s2_merge;
  logic              s2_pair_pending;
  logic [6:0]        s2_index_n;
  logic [1:0]        s2_slot_n;
  logic [7:0]        s2_address_n;
  logic [24:0]       s2_other_n;
  logic [1:0][12:0]  s2_low;
  logic [1:0][5:0]   s2_subtrahend;
  logic [1:0][11:0]  s2_evidence;

  logic [1:0][12:0]  madd_low;
  logic [1:0][5:0]   madd_subtrahend;
  logic [2:0]        flip_count;
  logic [1:0][11:0]  evidence;

  // Subtract K = -floor((2 - C) / 4), which is the correction table with the rounding folded in
  function automatic logic [5:0] correction(logic [7:0] bucket);
    case (bucket)
      8'd0: return 6'd37;
      8'd1: return 6'd25;
      8'd2: return 6'd16;
      8'd3: return 6'd10;
      8'd4: return 6'd6;
      8'd5: return 6'd4;
      8'd6: return 6'd2;
      8'd7: return 6'd1;
      default: return 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] correction_after(logic [7:0] bucket);
    case (bucket)
      8'd0: return 6'd25;
      8'd1: return 6'd16;
      8'd2: return 6'd10;
      8'd3: return 6'd6;
      8'd4: return 6'd4;
      8'd5: return 6'd2;
      8'd6: return 6'd1;
      default: return 6'd0;
    endcase
  endfunction

  for (genvar i = 0; i < 2; i++) begin : gen_madd
    logic [13:0] difference;
    logic        negative;
    logic        exact;
    logic [7:0]  inverted;

    assign difference = {1'b0, s1_from_kept[i]} - {1'b0, s1_from_leaked[i]};
    assign negative = difference[13];
    assign madd_low[i] = negative ? s1_from_kept[i] : s1_from_leaked[i];

    // Take |d| >> 5 of a negative d as ~d >> 5, one higher where d[4:0] is zero, with the
    // table read both ways so that no incrementer sits in the path
    assign exact = difference[4:0] == 5'd0;
    assign inverted = ~difference[12:5];

    always_comb begin
      if (!negative) begin
        madd_subtrahend[i] = correction(difference[12:5]);
      end else if (exact) begin
        madd_subtrahend[i] = correction_after(inverted);
      end else begin
        madd_subtrahend[i] = correction(inverted);
      end
    end
  end

  // Gather neighbouring check flips
  logic [79:0]      flips;
  logic [80:0][3:0] qubit_flips;
  logic [3:0]       neighbour_flips;

  always_comb begin
    flips = slot_flips[0];
    if (s1_slot == 2'd1) begin
      flips = slot_flips[1];
    end
    if (s1_slot == 2'd2) begin
      flips = slot_flips[2];
    end
  end

  for (genvar qubit = 0; qubit < 81; qubit++) begin : gen_qubit
    for (genvar corner = 0; corner < 4; corner++) begin : gen_corner
      localparam int ROW = qubit / 9 - 1 + corner / 2;
      localparam int COLUMN = qubit % 9 - 1 + corner % 2;

      if (is_check(ROW, COLUMN)) begin : gen_check
        assign qubit_flips[qubit][corner] = flips[CHECK_NUMBER[ROW + 1][COLUMN + 1]];
      end else begin : gen_no_check
        assign qubit_flips[qubit][corner] = 1'b0;
      end
    end
  end

  always_comb begin
    neighbour_flips = '0;
    for (int qubit = 0; qubit < 81; qubit++) begin
      if (s1_index == 7'(qubit)) begin
        neighbour_flips = qubit_flips[qubit];
      end
    end
  end

  assign flip_count = {2'b0, neighbour_flips[0]} + {2'b0, neighbour_flips[1]}
                      + {2'b0, neighbour_flips[2]} + {2'b0, neighbour_flips[3]};

  logic [23:0] flip_evidence;

  always_comb begin
    flip_evidence = data_evidence[0];
    for (int count = 1; count < 5; count++) begin
      if (flip_count == 3'(count)) begin
        flip_evidence = data_evidence[count];
      end
    end
  end

  always_comb begin
    if (s1_kind) begin
      evidence[0] = flip_evidence[11:0];
      evidence[1] = flip_evidence[23:12];
    end else if (s1_llr[7]) begin
      evidence[0] = {2'b0, 8'(-s1_llr), 2'b0};
      evidence[1] = '0;
    end else begin
      evidence[0] = '0;
      evidence[1] = {2'b0, s1_llr, 2'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // The kit's flops have only an inverted output. Copies through stage 2 are held inverted,
  // so that the flops on either side feed each other without an inverter.
  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_half <= s1_half;
    s2_close <= s1_close;
    s2_merge <= s1_merge;
    s2_pair_pending <= s1_pair_pending && !(entry_second_ancilla && entry_address == s1_address);
    s2_index_n <= ~s1_index;
    s2_slot_n <= ~s1_slot;
    s2_address_n <= ~s1_address;
    s2_other_n <= ~s1_other;
    s2_low <= madd_low;
    s2_subtrahend <= madd_subtrahend;
    s2_evidence <= evidence;
  end

  // Stage 3, reduction and evidence

  logic              s3_valid;
  logic              s3_kind;
  logic              s3_half;
  logic              s3_close;
  logic              s3_merge;
  logic              s3_pair_pending;
  logic [6:0]        s3_index;
  logic [1:0]        s3_slot;
  logic [7:0]        s3_address;
  logic [24:0]       s3_other;
  logic [1:0][11:0]  s3_cost;

  logic [1:0][11:0]  posterior_cost;

  // Finish the max-log addition inside the evidence sum, as min(clamp(m - K) + A, 4095)
  for (genvar i = 0; i < 2; i++) begin : gen_evidence
    logic        below;
    logic        above;
    logic [14:0] sum;

    assign below = s2_low[i] < {7'b0, s2_subtrahend[i]};
    assign above = {1'b0, s2_low[i]} > {1'b0, COST_MAX} + {8'b0, s2_subtrahend[i]};
    assign sum = {2'b0, s2_low[i]} - {9'b0, s2_subtrahend[i]} + {3'b0, s2_evidence[i]};

    always_comb begin
      if (below) begin
        posterior_cost[i] = s2_evidence[i];
      end else if (above || sum > {2'b0, COST_MAX}) begin
        posterior_cost[i] = 12'hFFF;
      end else begin
        posterior_cost[i] = sum[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_half <= s2_half;
    s3_close <= s2_close;
    s3_merge <= s2_merge;
    s3_pair_pending <= s2_pair_pending && !(entry_second_ancilla && entry_address == ~s2_address_n);
    s3_index <= ~s2_index_n;
    s3_slot <= ~s2_slot_n;
    s3_address <= ~s2_address_n;
    s3_other <= ~s2_other_n;
    s3_cost <= posterior_cost;
  end

  // Stage 4, normalization and flag

  logic [12:0] leaked_excess;
  logic [11:0] kept_excess;
  logic [11:0] threshold;
  logic [11:0] leaked_cost;
  logic [11:0] kept_cost;
  logic        flag;
  logic [24:0] result;

  assign threshold = s3_kind ? threshold_data : threshold_ancilla;
  assign leaked_excess = {1'b0, s3_cost[1]} - {1'b0, s3_cost[0]};
  assign kept_excess = s3_cost[0] - s3_cost[1];
  assign leaked_cost = leaked_excess[12] ? '0 : leaked_excess[11:0];
  assign kept_cost = leaked_excess[12] ? kept_excess : '0;
  assign flag = leaked_cost < threshold;
  assign result = {flag, leaked_cost, kept_cost};

  // Age 4 in stage 3 means the beat went to the lane register one cycle after it was taken
  logic s3_prompt;

  assign s3_prompt = result_age == 8'd4;

  // Write a first half alone when its partner lags by more than three cycles, to keep the
  // ancilla latency within nine
  logic early_write;
  logic write_issue;

  assign early_write = s3_valid && !s3_kind && !s3_half && s3_pair_pending
                       && !(entry_second_ancilla && entry_address == s3_address);
  assign write_issue = !init_active && s3_valid && (s3_close || early_write);

  // Hold open first halves
  logic [1:0][24:0] first_half;
  logic             first_half_load;
  logic             first_half_reported;
  logic [7:0]       first_half_age;

  assign first_half_load = s3_valid && !s3_half && !s3_close;

  for (genvar kind = 0; kind < 2; kind++) begin : gen_first_half
    logic        load;
    logic        half_clk;
    logic [24:0] stored;

    assign load = first_half_load && s3_kind == kind[0];

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      stored <= result;
    end

    assign first_half[kind] = stored;
  end

  // Age the open ancilla first half
  always_ff @(posedge clk) begin
    if (rst) begin
      first_half_reported <= 1'b1;
      first_half_age <= '0;
    end else if (first_half_load && !s3_kind) begin
      first_half_reported <= early_write;
      first_half_age <= saturate_increment(result_age);
    end else begin
      first_half_age <= saturate_increment(first_half_age);
      if (write_issue && !s3_kind) begin
        first_half_reported <= 1'b1;
      end
    end
  end

  // Assemble the word to write
  // Bits 31:25 of each half are written as zero and have no register.
  logic [24:0]      partner;
  logic [1:0][24:0] write_pair;
  logic [1:0][24:0] write_halves_n;

  assign partner = s3_merge ? first_half[s3_kind] : s3_other;
  assign write_pair = s3_half ? {result, partner} : {partner, result};

  logic write_clk;

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_issue),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_halves_n <= ~{PRIOR, PRIOR};
    end else begin
      write_halves_n <= ~write_pair;
    end
  end

  assign bank_write_data = {7'b0, ~write_halves_n[1], 7'b0, ~write_halves_n[0]};

  // Measure ancilla latency
  logic [7:0] result_latency;
  logic [7:0] first_half_latency;
  logic       first_half_included;
  logic [7:0] sample;

  assign result_latency = result_age >= 8'd254 ? 8'hFF : result_age + 8'd2;
  assign first_half_latency = first_half_age >= 8'd254 ? 8'hFF : first_half_age + 8'd2;
  assign first_half_included = !s3_kind && s3_half && s3_merge && !first_half_reported;
  assign sample = first_half_included && first_half_latency > result_latency ? first_half_latency : result_latency;

  // Arbitrate the bank
  logic [7:0] bank_address_n;
  logic       hazard;
  logic [7:0] read_address;

  always_comb begin
    hazard = 1'b0;
    if (s1_valid && !s1_kind && s1_address == {1'b0, fetch_index[0]}) begin
      hazard = 1'b1;
    end
    if (s2_valid && !s2_kind && ~s2_address_n == {1'b0, fetch_index[0]}) begin
      hazard = 1'b1;
    end
    if (s3_valid && !s3_kind && s3_address == {1'b0, fetch_index[0]}) begin
      hazard = 1'b1;
    end
  end

  assign fetch_wanted[0] = init_done && !flush && reserved[0] < 2'(ENTRIES) && !hazard;
  assign fetch_wanted[1] = init_done && reserved[1] < 2'(ENTRIES);
  assign read_issue = !write_issue && (fetch_wanted[0] || fetch_wanted[1]);
  assign read_kind = !fetch_wanted[0];
  assign read_address = read_kind ? DATA_BASE + {1'b0, fetch_index[1]} : {1'b0, fetch_index[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
      bank_address_n <= '1;
      read_tag_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      bank_enable <= init_active || write_issue || read_issue;
      bank_write <= init_active || write_issue;
      if (init_active) begin
        bank_address_n <= ~init_count;
      end else if (write_issue) begin
        bank_address_n <= ~s3_address;
      end else begin
        bank_address_n <= ~read_address;
      end
      read_tag_valid <= read_issue;
      return_valid <= read_tag_valid && !(flush && !read_tag_kind);
    end
  end

  assign bank_address = ~bank_address_n;

  always_ff @(posedge clk) begin
    read_tag_kind <= read_kind;
    read_tag_address <= read_address;
    return_kind <= read_tag_kind;
    return_address_n <= ~read_tag_address;
  end

  // Report results
  logic [6:0] flag_index_n;
  logic [1:0] flag_slot_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      latency_valid <= 1'b0;
    end else begin
      update_valid <= s3_valid;
      latency_valid <= write_issue && !s3_kind;
    end
  end

  always_ff @(posedge clk) begin
    flag_data <= s3_kind;
    flag_index_n <= ~s3_index;
    flag_slot_n <= ~s3_slot;
    update_result <= result;
    latency <= sample;
  end

  // Report the flag from the update's registers
  assign flag_valid = update_valid;
  assign flag_value = update_result[24];
  assign flag_index = ~flag_index_n;
  assign flag_slot = ~flag_slot_n;

  // Bank access and latency checks

  // Hold the checks until the first reset, since a random start state can break them before it
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst === 1'b1);
    reset_seen = 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(write_issue && read_issue))
    else $error("lane %0d: bank read and write in one cycle", LANE);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                   op_valid |-> (op_data ? $past(data_ready) : $past(ancilla_ready)))
    else $error("lane %0d: operation issued without its word", LANE);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                   write_issue && !s3_kind && s3_prompt |-> result_latency <= 8'd9)
    else $error("lane %0d: ancilla latency %0d without contention", LANE, result_latency);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
                   s3_valid && !s3_kind && !s3_half && s3_prompt
                   |-> !s3_pair_pending || write_issue
                       || (entry_second_ancilla && entry_address == s3_address))
    else $error("lane %0d: first half of a prompt pair left unwritten past nine cycles", LANE);

endmodule
