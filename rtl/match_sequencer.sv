// Matching step sequencer

module match_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Window taken from a loaded bank
  input  logic         take,
  input  logic [3:0]   take_patch,
  input  logic [15:0]  take_round,
  input  logic [15:0]  take_sequence,
  input  logic         take_first,
  input  logic [6:0]   take_defects,
  input  logic [5:0]   take_edges,
  input  logic         take_overrun,
  input  logic         take_dropped,
  input  logic         take_bank,
  output logic         idle,

  input  logic [9:0]   step_limit,
  input  logic [9:0]   peel_reserve,

  // Weight bank reads, one with each edge read
  output logic         weight_read,
  output logic [7:0]   weight_address,
  input  logic [63:0]  weight_read_data,

  // Node banks, of which the window's is enabled
  output logic         node_enable,
  output logic         node_write,
  output logic [7:0]   node_address,
  output logic [127:0] node_write_data,
  input  logic [127:0] node_read_data0,
  input  logic [127:0] node_read_data1,

  // Carry bits
  output logic         carry_write,
  output logic [3:0]   carry_patch,
  output logic [79:0]  carry_data,

  // Correction beats
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         window_overrun,
  output logic         window_dropped
);

  localparam logic [7:0] DEFECT_LIST_WORD = 8'd160;
  localparam logic [7:0] EDGE_LIST_WORD = 8'd168;

  localparam logic [1:0] PARENT_MEMBER = 2'd0;
  localparam logic [1:0] PARENT_NONE = 2'd1;
  localparam logic [1:0] PARENT_BOUND = 2'd2;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_ERASE,
    PHASE_GROW,
    PHASE_PEEL,
    PHASE_OUTPUT
  } phase_t;

  // Kind of a node read in flight
  typedef enum logic [2:0] {
    ITEM_DEFECTS,
    ITEM_EDGES,
    ITEM_ERASE_NODE,
    ITEM_ERASE_FAR,
    ITEM_CHECK
  } item_kind_t;

  // Read as issued: the near node and the code, described once registered
  typedef struct packed {
    item_kind_t  kind;
    logic [3:0]  block;
    logic [3:0]  row;
    logic [6:0]  check;
    logic [2:0]  code;
    logic [7:0]  address;
    logic        last;
  } request_t;

  // Read with its far end, as judged
  typedef struct packed {
    item_kind_t  kind;
    logic [3:0]  block;
    logic [2:0]  code;
    logic        far_bound;
    logic [3:0]  far_row;
    logic [6:0]  far_check;
    logic [2:0]  far_code;
    logic [7:0]  address;
    logic [7:0]  weight_index;
    logic        last;
  } item_t;

  phase_t phase;

  // Window
  logic [3:0]   patch;
  logic [15:0]  sequence_number;
  logic [15:0]  first_round;
  logic [6:0]   defects;
  logic [5:0]   edge_total;
  logic [2:0]   first_row;
  logic         dropped;
  logic         overrun;
  logic [11:0]  steps;
  logic         bank;
  logic [4:0]   list_reads;
  logic [3:0]   defect_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      patch <= 4'd0;
      sequence_number <= 16'd0;
      first_round <= 16'd0;
      defects <= 7'd0;
      edge_total <= 6'd0;
      first_row <= 3'd0;
      dropped <= 1'b0;
      bank <= 1'b0;
      list_reads <= 5'd0;
      defect_words <= 4'd0;
    end else if (take) begin
      patch <= take_patch;
      sequence_number <= take_sequence;
      first_round <= take_round - 16'd15;
      defects <= take_defects;
      edge_total <= take_edges;
      // Only a patch's first window has rows before round 0, and it closes at R = offset + 8
      first_row <= take_first ? ~take_round[2:0] : 3'd0;
      dropped <= take_dropped;
      bank <= take_bank;
      // The defect list holds at most 64 entries, eight words
      defect_words <= 4'((take_defects + 7'd7) >> 3);
      list_reads <= 5'((take_defects + 7'd7) >> 3) + 5'((take_edges + 6'd7) >> 3);
    end
  end

  // Check the step limit against thresholds registered once a window, so that no sum sits on the decision
  // The thresholds are signed, and STEP_LIMIT - PEEL_RESERVE - 3 needs only 12 bits and STEP_LIMIT - 3 only 11,
  // so the registers keep those bits and the compares extend the sign.
  logic [11:0] grow_threshold;
  logic [10:0] peel_threshold;
  logic [12:0] grow_level;
  logic [12:0] peel_level;
  logic [12:0] grow_threshold_next;
  logic [12:0] peel_threshold_next;
  logic        grow_over;
  logic        peel_over;
  logic        step_taken;

  assign grow_threshold_next = {3'd0, step_limit} - {3'd0, peel_reserve} - 13'd3;
  assign peel_threshold_next = {3'd0, step_limit} - 13'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      grow_threshold <= 12'd0;
      peel_threshold <= 11'd0;
    end else if (take) begin
      grow_threshold <= grow_threshold_next[11:0];
      peel_threshold <= peel_threshold_next[10:0];
    end
  end

  assign grow_level = {grow_threshold[11], grow_threshold};
  assign peel_level = {{2{peel_threshold[10]}}, peel_threshold};

  // Register the limit checks for the next count, so that the decision starts from flags
  // The count rises by at most one a cycle, so steps + 1 > threshold is steps >= threshold. A take clears the
  // count, and zero passes only a negative threshold.
  always_ff @(posedge clk) begin
    if (rst) begin
      grow_over <= 1'b0;
      peel_over <= 1'b0;
    end else if (take) begin
      grow_over <= grow_threshold_next[12];
      peel_over <= peel_threshold_next[12];
    end else if (step_taken) begin
      grow_over <= grow_level[12] || {1'b0, steps} >= grow_level;
      peel_over <= peel_level[12] || {1'b0, steps} >= peel_level;
    end else begin
      grow_over <= grow_level[12] || {1'b0, steps} > grow_level;
      peel_over <= peel_level[12] || {1'b0, steps} > peel_level;
    end
  end

  // Member table
  logic         block_write;
  logic [3:0]   block_count;
  logic [87:0]  block_nodes;
  logic         append;
  logic [3:0]   append_row;
  logic [6:0]   append_check;
  logic [1:0]   append_kind;
  logic [6:0]   append_parent;
  logic [2:0]   append_code;
  logic [6:0]   append_grandparent;
  logic [1:0]   append_parent_kind;
  logic         append_own;
  logic [6:0]   append_cluster;
  logic         append_active;
  logic         append_bound;
  logic [5:0]   append_settled;
  logic [7:0]   member_count;
  logic         members_full;
  logic         settle_v;
  logic         settle_u;
  logic         grow;
  logic         relabel;
  logic         write_x;
  logic [1:0]   write_x_kind;
  logic [6:0]   write_x_parent;
  logic [2:0]   write_x_code;
  logic [6:0]   write_x_grandparent;
  logic [1:0]   write_x_parent_kind;
  logic         write_y;
  logic [2:0]   write_y_code;
  logic [6:0]   v_index;
  logic [127:0] v_select;
  logic [6:0]   v_cluster;
  logic [3:0]   v_radius;
  logic         v_active;
  logic         v_bound;
  logic [1:0]   v_kind;
  logic [6:0]   v_parent;
  logic [7:0]   record;
  logic [127:0] record_select;
  logic [6:0]   far_cluster;
  logic [3:0]   far_radius;
  logic         far_active;
  logic         far_bound;
  logic [1:0]   far_kind;
  logic [6:0]   far_parent;
  logic [127:0] a_select;
  logic [3:0]   a_row;
  logic [6:0]   a_check;
  logic [1:0]   a_kind;
  logic [2:0]   a_code;
  logic [127:0] b_select;
  logic [3:0]   b_row;
  logic [6:0]   b_check;
  logic [1:0]   b_kind;
  logic [6:0]   b_parent;
  logic [2:0]   b_code;
  logic [6:0]   b_grandparent;
  logic [1:0]   b_parent_kind;
  logic         visit_clear;
  logic         visit_restart;
  logic         visit_start;
  logic [6:0]   visit_index;
  logic         any_active;
  logic         first_found;
  logic         first_from_present;
  logic [6:0]   first_index;
  logic [3:0]   first_row_node;
  logic [6:0]   first_check;
  logic [27:0]  first_table_check;
  logic [5:0]   first_settled;
  logic         second_found;
  logic [6:0]   second_index;
  logic [3:0]   second_row_node;
  logic [6:0]   second_check;
  logic [27:0]  second_table_check;
  logic [5:0]   second_settled;
  logic [63:0]  peel_taken;
  logic         next_found_peel;
  logic [63:0]  next_select;
  logic [1:0]   next_kind;
  logic [6:0]   next_parent;

  // Relabel registered at the judgement and made in the first cycle of the walk
  logic         join_active;
  logic         join_bound;

  // Judged item and its outcome
  item_t        head;
  logic         node_stopped;
  logic         join_now;
  logic         bound_join_now;
  logic         new_active;
  logic         first_gone;

  // Walk members and their selects
  logic [6:0]   walk_x;
  logic [127:0] walk_x_select;
  logic [6:0]   walk_y;
  logic [127:0] walk_y_select;

  match_members u_members (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .clear            (take),
    .block_write      (block_write),
    .block_index      (head.block),
    .block_count      (block_count),
    .block_nodes      (block_nodes),
    .append           (append),
    .append_row       (append_row),
    .append_check     (append_check),
    .append_kind      (append_kind),
    .append_parent    (append_parent),
    .append_code      (append_code),
    .append_grandparent (append_grandparent),
    .append_parent_kind (append_parent_kind),
    .append_own       (append_own),
    .append_cluster   (append_cluster),
    .append_active    (append_active),
    .append_bound     (append_bound),
    .append_settled   (append_settled),
    .count            (member_count),
    .full             (members_full),
    .settle_v         (settle_v),
    .settle_v_code    (head.code),
    .settle_u         (settle_u),
    .settle_u_code    (head.far_code),
    .grow             (grow),
    .relabel_find     (join_now || bound_join_now),
    .relabel_first    (v_cluster),
    .relabel_second   (far_cluster),
    .relabel_second_used (!bound_join_now),
    .relabel_find_active (!bound_join_now && new_active),
    .relabel          (relabel),
    .relabel_active   (join_active),
    .relabel_bound    (join_bound),
    .write_x          (write_x),
    .write_x_index    (walk_x),
    .write_x_kind     (write_x_kind),
    .write_x_parent   (write_x_parent),
    .write_x_code     (write_x_code),
    .write_x_grandparent (write_x_grandparent),
    .write_x_parent_kind (write_x_parent_kind),
    .write_y          (write_y),
    .write_y_index    (walk_y),
    .write_y_code     (write_y_code),
    .write_x_select   (walk_x_select),
    .write_y_select   (walk_y_select),
    .v_select         (v_select),
    .v_cluster        (v_cluster),
    .v_radius         (v_radius),
    .v_active         (v_active),
    .v_bound          (v_bound),
    .v_kind           (v_kind),
    .v_parent         (v_parent),
    .far_select       (record_select),
    .far_cluster      (far_cluster),
    .far_radius       (far_radius),
    .far_active       (far_active),
    .far_bound        (far_bound),
    .far_kind         (far_kind),
    .far_parent       (far_parent),
    .a_select         (a_select),
    .a_row            (a_row),
    .a_check          (a_check),
    .a_kind           (a_kind),
    .a_code           (a_code),
    .b_select         (b_select),
    .b_row            (b_row),
    .b_check          (b_check),
    .b_kind           (b_kind),
    .b_parent         (b_parent),
    .b_code           (b_code),
    .b_grandparent    (b_grandparent),
    .b_parent_kind    (b_parent_kind),
    .visit_clear      (visit_clear),
    .visit_restart    (visit_restart),
    .visit_start      (visit_start),
    .visit_index      (visit_index),
    .any_active       (any_active),
    .first_found      (first_found),
    .first_from_present (first_from_present),
    .first_index      (first_index),
    .first_row        (first_row_node),
    .first_check      (first_check),
    .first_table_check (first_table_check),
    .first_settled    (first_settled),
    .second_found     (second_found),
    .second_index     (second_index),
    .second_row       (second_row_node),
    .second_check     (second_check),
    .second_table_check (second_table_check),
    .second_settled   (second_settled),
    .defects          (defects),
    .peel_taken       (peel_taken),
    .next_found       (next_found_peel),
    .next_select      (next_select),
    .next_kind        (next_kind),
    .next_parent      (next_parent)
  );

  // Edge descriptions, erased edges and weights
  logic         list_write;
  logic [111:0] list_entries;
  logic [5:0]   erase_index;
  logic [3:0]   erase_row;
  logic [6:0]   erase_check;
  logic [2:0]   erase_code;
  logic         described_bound;
  logic [3:0]   described_row;
  logic [6:0]   described_check;
  logic [2:0]   described_code;
  logic [7:0]   described_weight_index;
  request_t     pending_request;
  item_t        pending;
  logic [3:0]   pending_weight;

  // Take each growth edge's weight as its word arrives
  assign pending_weight = weight_read_data[4 * pending.weight_index[3:0] +: 4];

  match_edges u_edges (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .list_write        (list_write),
    .list_block        (head.block[1:0]),
    .list_entries      (list_entries),
    .erase_index       (erase_index[4:0]),
    .erase_row         (erase_row),
    .erase_check       (erase_check),
    .erase_code        (erase_code),
    .node_row          (pending_request.row),
    .node_check        (pending_request.check),
    .code              (pending_request.code),
    .far_bound         (described_bound),
    .far_row           (described_row),
    .far_check         (described_check),
    .far_code          (described_code),
    .far_weight_index  (described_weight_index)
  );

  function automatic logic [7:0] word_of(logic [3:0] row, logic [6:0] check);
    return {1'b0, row, 3'd0} + {3'd0, row, 1'b0} + {4'd0, check[6:3]};
  endfunction

  function automatic logic [127:0] one_hot(logic [6:0] index);
    return 128'd1 << index;
  endfunction

  // Decode a record, member index + 1, into a one-hot member select; a free node's record 0 selects none
  function automatic logic [127:0] record_one_hot(logic [7:0] value);
    logic [127:0] select;
    for (int i = 0; i < 128; i++) begin
      select[i] = value == 8'(i + 1);
    end
    return select;
  endfunction

  // Pipeline of node reads: issued, registered at the pins, judged
  // A walk or an append's write freezes the whole pipeline, so the read issued beside the freezing judgement
  // lands in a second register.
  logic         holding;
  logic         judge;
  logic         flush;
  logic         issue;
  request_t     issued;
  logic         issue_read;
  logic         pending_valid;
  logic         head_valid;
  logic [111:0] head_data;
  logic [3:0]   head_weight;
  logic         spare_valid;
  item_t        spare;
  logic [111:0] spare_data;
  logic [7:0]   spare_record;
  logic [3:0]   spare_weight;
  logic [127:0] bank_read_data;
  logic [111:0] arriving_data;
  logic [7:0]   arriving_record;

  // Select the far end's record as the word arrives, and decode it before the register, so that the judgement
  // starts from a one-hot member select
  assign bank_read_data = bank ? node_read_data1 : node_read_data0;
  assign arriving_record = bank_read_data[16 * pending.far_check[2:0] +: 8];

  // Keep the low 14 bits of each entry, all that a list entry or a record uses
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      arriving_data[14 * i +: 14] = bank_read_data[16 * i +: 14];
    end
  end
  assign judge = head_valid && !holding;

  always_ff @(posedge clk) begin
    if (rst || take || flush) begin
      pending_valid <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      pending_valid <= issue;
      if (!head_valid || judge) begin
        head_valid <= spare_valid || pending_valid;
        spare_valid <= spare_valid && pending_valid;
      end else begin
        spare_valid <= spare_valid || pending_valid;
      end
    end
  end

  logic head_clk;
  logic spare_clk;
  logic pending_clk;
  logic head_load;
  logic spare_load;

  assign head_load = (!head_valid || judge) && (spare_valid || pending_valid);
  assign spare_load = pending_valid && (spare_valid || (head_valid && !judge));

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head <= spare;
      head_data <= spare_data;
      record <= spare_record;
      record_select <= record_one_hot(spare_record);
      head_weight <= spare_weight;
    end else begin
      head <= pending;
      head_data <= arriving_data;
      record <= arriving_record;
      record_select <= record_one_hot(arriving_record);
      head_weight <= pending_weight;
    end
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= pending;
    spare_data <= arriving_data;
    spare_record <= arriving_record;
    spare_weight <= pending_weight;
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (issue),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_request <= issued;
  end

  // Describe the registered read: the far end of its edge, or for an erased edge's first read its own node
  always_comb begin
    pending.kind = pending_request.kind;
    pending.block = pending_request.block;
    pending.code = pending_request.code;
    pending.far_bound = described_bound;
    pending.far_row = described_row;
    pending.far_check = described_check;
    pending.far_code = described_code;
    pending.address = pending_request.address;
    pending.weight_index = described_weight_index;
    pending.last = pending_request.last;
    if (pending_request.kind == ITEM_ERASE_NODE) begin
      pending.far_bound = 1'b0;
      pending.far_row = pending_request.row;
      pending.far_check = pending_request.check;
    end
  end

  // Judge the item at the head
  logic        free;
  logic        same_cluster;
  logic        reach_v;
  logic        reach_both;
  logic        append_far;
  logic        append_node;
  logic        stop_now;
  logic        case_same;
  logic        visit_over;
  logic [3:0]  judge_weight;

  assign judge_weight = head.kind == ITEM_CHECK ? head_weight : 4'd0;
  assign free = record == 8'd0;
  assign same_cluster = far_cluster == v_cluster;
  assign reach_v = v_radius >= judge_weight;
  assign reach_both = {1'b0, v_radius} + {1'b0, far_radius} >= {1'b0, judge_weight};
  assign new_active = !(v_bound || far_bound) && (v_active ^ far_active);

  always_comb begin
    settle_v = 1'b0;
    settle_u = 1'b0;
    join_now = 1'b0;
    bound_join_now = 1'b0;
    append_far = 1'b0;
    append_node = 1'b0;
    stop_now = 1'b0;
    case_same = 1'b0;
    block_write = 1'b0;
    list_write = 1'b0;
    if (judge) begin
      case (head.kind)
        ITEM_DEFECTS: begin
          block_write = 1'b1;
        end
        ITEM_EDGES: begin
          list_write = 1'b1;
        end
        ITEM_ERASE_NODE: begin
          if (free) begin
            stop_now = members_full;
            append_node = !members_full;
          end
        end
        default: begin
          if (head.kind == ITEM_CHECK || !node_stopped) begin
            if (head.far_bound) begin
              if (v_bound) begin
                settle_v = 1'b1;
              end else if (reach_v) begin
                settle_v = 1'b1;
                bound_join_now = 1'b1;
              end
            end else if (free) begin
              if (reach_v) begin
                stop_now = members_full;
                append_far = !members_full;
                settle_v = !members_full;
              end
            end else if (same_cluster) begin
              settle_v = 1'b1;
              settle_u = 1'b1;
              case_same = 1'b1;
            end else if (reach_both) begin
              settle_v = 1'b1;
              settle_u = 1'b1;
              join_now = 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign visit_over = head.kind == ITEM_CHECK && (head.last || stop_now || bound_join_now || (join_now && !new_active));

  // Fill the table from the list words
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      block_nodes[11 * i +: 11] = head_data[14 * i +: 11];
      list_entries[14 * i +: 14] = head_data[14 * i +: 14];
    end
    if (defects - {head.block, 3'd0} >= 7'd8) begin
      block_count = 4'd8;
    end else begin
      block_count = 4'(defects - {head.block, 3'd0});
    end
  end

  // Append a free far end to the judged member's cluster, or open the erased edge's node as an even cluster
  always_comb begin
    append = append_far || append_node;
    append_row = head.far_row;
    append_check = head.far_check;
    append_kind = append_node ? PARENT_NONE : PARENT_MEMBER;
    append_parent = v_index;
    append_code = head.far_code;
    append_grandparent = v_parent;
    append_parent_kind = v_kind;
    append_own = append_node;
    append_cluster = v_cluster;
    append_active = append_far && v_active;
    append_bound = append_far && v_bound;
    append_settled = append_node ? 6'd0 : 6'(1) << head.far_code;
  end

  // Build the appended record's word from the word judged and the two writes before it
  // A word read before an earlier append was written lacks that record, since the bank has no write mask.
  logic         recent_valid [2];
  logic [7:0]   recent_address [2];
  logic [2:0]   recent_slot [2];
  logic [7:0]   recent_value [2];
  logic         write_due;
  logic [7:0]   write_address;
  logic [63:0]  write_data;
  logic [63:0]  merged_word;
  logic [7:0]   appended_value;

  assign appended_value = member_count + 8'd1;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      merged_word[8 * i +: 8] = head_data[14 * i +: 8];
      for (int k = 1; k >= 0; k--) begin
        if (recent_valid[k] && recent_address[k] == head.address && recent_slot[k] == 3'(i)) begin
          merged_word[8 * i +: 8] = recent_value[k];
        end
      end
      if (head.far_check[2:0] == 3'(i)) begin
        merged_word[8 * i +: 8] = appended_value;
      end
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (append),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= head.address;
    write_data <= merged_word;
  end

  always_ff @(posedge clk) begin
    if (rst || take) begin
      write_due <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        recent_valid[k] <= 1'b0;
        recent_address[k] <= 8'd0;
        recent_slot[k] <= 3'd0;
        recent_value[k] <= 8'd0;
      end
    end else begin
      write_due <= append;
      if (append) begin
        recent_valid[1] <= recent_valid[0];
        recent_address[1] <= recent_address[0];
        recent_slot[1] <= recent_slot[0];
        recent_value[1] <= recent_value[0];
        recent_valid[0] <= 1'b1;
        recent_address[0] <= head.address;
        recent_slot[0] <= head.far_check[2:0];
        recent_value[0] <= appended_value;
      end
    end
  end

  // Hold the judged member; the erased edge's node becomes it once judged
  // Both candidates are decoded ahead of the choice, so that the compare with the last judgement picks one.
  logic [127:0] first_select;
  logic [127:0] second_select;

  assign first_select = one_hot(first_index);
  assign second_select = one_hot(second_index);

  logic [3:0] v_row;
  logic [6:0] v_check;
  logic [5:0] visit_codes;

  always_ff @(posedge clk) begin
    if (rst) begin
      v_index <= 7'd0;
      v_select <= 128'd1;
    end else if (visit_start) begin
      v_index <= visit_index;
      v_select <= first_gone ? second_select : first_select;
    end else if (judge && head.kind == ITEM_ERASE_NODE) begin
      v_index <= free ? member_count[6:0] : 7'(record - 8'd1);
      v_select <= free ? one_hot(member_count[6:0]) : record_select;
    end
  end

  // Remember the stop of an erased edge whose node found the table full, so that its far end is not judged
  always_ff @(posedge clk) begin
    if (rst || take) begin
      node_stopped <= 1'b0;
    end else if (judge && head.kind == ITEM_ERASE_NODE) begin
      node_stopped <= free && members_full;
    end
  end

  // Walk a tree to re-root it, two members a cycle; the relabel is made in the first cycle
  // Member x takes the carried parent and its parent y hangs from x. Each entry keeps its grandparent, so that
  // the next pair is read from y's entry without a second look-up.
  logic         walking;
  logic         walk_first;
  logic         peel_step;
  logic         walk_carry_bound;
  logic [6:0]   walk_carry_parent;
  logic [2:0]   walk_carry_code;
  logic [6:0]   walk_carry_grandparent;
  logic [1:0]   walk_carry_parent_kind;
  logic         walk_more;
  logic [2:0]   x_back;
  logic [2:0]   y_back;
  logic         walk_turned;
  logic [6:0]   walk_turn_check;
  logic [2:0]   walk_turn_code;

  // Reverse a member's tree edge: time codes swap, space codes come from the check table
  // The edge that y carries to the next step is reversed in that step, from its check and code kept in
  // registers, so that no table look-up follows the walk's read of the table.
  logic [1:0] x_other_code;
  logic [1:0] y_other_code;

  /* verilator lint_off PINCONNECTEMPTY */
  match_edge_table u_x_table (
    .check       (a_check),
    .code        (a_code[1:0]),
    .exists      (),
    .qubit       (),
    .other_valid (),
    .other_check (),
    .other_code  (x_other_code)
  );

  match_edge_table u_y_table (
    .check       (walk_turn_check),
    .code        (walk_turn_code[1:0]),
    .exists      (),
    .qubit       (),
    .other_valid (),
    .other_check (),
    .other_code  (y_other_code)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign x_back = (a_code == 3'd4) ? 3'd5 : (a_code == 3'd5) ? 3'd4 : {1'b0, x_other_code};
  assign y_back = (walk_turn_code == 3'd4) ? 3'd5 : (walk_turn_code == 3'd5) ? 3'd4 : {1'b0, y_other_code};

  assign walk_more = a_kind == PARENT_MEMBER && b_kind == PARENT_MEMBER;
  assign relabel = walk_first;

  always_comb begin
    write_x = walking;
    write_x_kind = walk_carry_bound ? PARENT_BOUND : PARENT_MEMBER;
    write_x_parent = walk_carry_parent;
    write_x_code = walk_turned ? y_back : walk_carry_code;
    write_x_grandparent = walk_carry_grandparent;
    write_x_parent_kind = walk_carry_parent_kind;
    write_y = walking && a_kind == PARENT_MEMBER;
    write_y_code = x_back;
  end

  always_ff @(posedge clk) begin
    if (rst || take) begin
      walking <= 1'b0;
      walk_first <= 1'b0;
    end else if (join_now || bound_join_now) begin
      walking <= 1'b1;
      walk_first <= 1'b1;
    end else if (walking) begin
      walking <= walk_more;
      walk_first <= 1'b0;
    end
  end

  // Start the walk at the judged member or at the far end, whose parents come from the judgement's look-ups
  logic walk_from_v;

  assign walk_from_v = bound_join_now || far_bound;

  always_ff @(posedge clk) begin
    if (join_now || bound_join_now) begin
      walk_x <= walk_from_v ? v_index : 7'(record - 8'd1);
      walk_x_select <= walk_from_v ? v_select : record_select;
      walk_y <= walk_from_v ? v_parent : far_parent;
      walk_y_select <= one_hot(walk_from_v ? v_parent : far_parent);
      walk_carry_bound <= bound_join_now;
      walk_carry_parent <= walk_from_v ? 7'(record - 8'd1) : v_index;
      walk_carry_code <= walk_from_v ? head.code : head.far_code;
      walk_turned <= 1'b0;
      walk_carry_grandparent <= walk_from_v ? far_parent : v_parent;
      walk_carry_parent_kind <= walk_from_v ? far_kind : v_kind;
      join_active <= bound_join_now ? 1'b0 : new_active;
      join_bound <= bound_join_now || v_bound || far_bound;
    end else begin
      if (walking || peel_step) begin
        walk_x <= b_parent;
        walk_x_select <= one_hot(b_parent);
        walk_y <= b_grandparent;
        walk_y_select <= one_hot(b_grandparent);
      end
      // Leave the carried edge alone in the peel, which never writes it, to keep the peel's look-up off its input
      if (walking) begin
        walk_carry_bound <= 1'b0;
        walk_carry_parent <= walk_y;
        walk_turned <= 1'b1;
        walk_turn_check <= b_check;
        walk_turn_code <= b_code;
        walk_carry_grandparent <= walk_x;
        walk_carry_parent_kind <= PARENT_MEMBER;
      end
    end
  end

  // Freeze the pipeline for an append's write or a walk
  // The record of an erased edge's node is written beside the judgement of its far end, without a freeze.
  logic write_freeze;

  always_ff @(posedge clk) begin
    if (rst || take) begin
      write_freeze <= 1'b0;
    end else begin
      write_freeze <= append_far;
    end
  end

  assign holding = walking || write_freeze;

  // Tell the correction that the next member's candidates need for the judgement made this cycle
  logic       correct_valid;
  logic [7:0] correct_index;
  logic [5:0] correct_mask;

  always_ff @(posedge clk) begin
    if (rst || take) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= case_same;
    end
  end

  always_ff @(posedge clk) begin
    correct_index <= record - 8'd1;
    correct_mask <= 6'(1) << head.far_code;
  end

  // Choose the next member to visit: the first candidate, unless the last judgement settled its last edge
  // A first candidate from a new iteration stands only in the decision right after a radius step.
  logic       after_radius;
  logic       first_valid;
  logic       first_hit;
  logic [5:0] first_settled_hit;
  logic       next_found;
  logic [6:0] next_index;
  logic [3:0] next_row;
  logic [6:0] next_check;
  logic [5:0] next_pending;

  assign first_valid = first_found && (!first_from_present || after_radius);
  assign first_hit = correct_valid && correct_index == {1'b0, first_index};
  assign first_settled_hit = first_settled | correct_mask;
  assign first_gone = first_hit && &first_settled_hit;
  assign next_found = first_gone ? second_found : first_valid;
  assign next_index = first_gone ? second_index : first_index;
  assign next_row = first_gone ? second_row_node : first_row_node;
  assign next_check = first_gone ? second_check : first_check;
  assign next_pending = first_gone ? ~second_settled : first_hit ? ~first_settled_hit : ~first_settled;

  // Describe every edge of both candidates ahead of the choice: its node word, weight word and boundary end
  typedef struct packed {
    logic       bound;
    logic [7:0] address;
    logic [3:0] weight_word;
  } edge_read_t;

  edge_read_t [5:0] first_reads;
  edge_read_t [5:0] second_reads;
  edge_read_t [5:0] visit_reads;
  edge_read_t [3:0] visit_space_reads;
  logic [7:0]       visit_down_address;
  logic [7:3]       visit_up_address;
  logic             visit_up_bound;
  logic [3:0]       visit_time_word;

  function automatic logic [3:0] time_weight_word(logic [6:0] check);
    logic [7:0] index;
    index = 8'd162 + {1'b0, check};
    return index[7:4];
  endfunction

  for (genvar c = 0; c < 4; c++) begin : gen_candidate_edge
    logic       first_other_valid;
    logic [6:0] first_other_check;
    logic [6:0] first_qubit;
    logic       second_other_valid;
    logic [6:0] second_other_check;
    logic [6:0] second_qubit;

    /* verilator lint_off PINCONNECTEMPTY */
    match_edge_table u_first_table (
      .check       (first_table_check[7 * c +: 7]),
      .code        (2'(c)),
      .exists      (),
      .qubit       (first_qubit),
      .other_valid (first_other_valid),
      .other_check (first_other_check),
      .other_code  ()
    );

    match_edge_table u_second_table (
      .check       (second_table_check[7 * c +: 7]),
      .code        (2'(c)),
      .exists      (),
      .qubit       (second_qubit),
      .other_valid (second_other_valid),
      .other_check (second_other_check),
      .other_code  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign first_reads[c] = {!first_other_valid, word_of(first_row_node, first_other_check), first_qubit[6:3]};
    assign second_reads[c] = {!second_other_valid, word_of(second_row_node, second_other_check), second_qubit[6:3]};
  end

  assign first_reads[4] = {1'b0, word_of(first_row_node - 4'd1, first_check), time_weight_word(first_check)};
  assign first_reads[5] = {first_row_node == 4'd15, word_of(first_row_node + 4'd1, first_check),
                           time_weight_word(first_check)};
  assign second_reads[4] = {1'b0, word_of(second_row_node - 4'd1, second_check), time_weight_word(second_check)};
  assign second_reads[5] = {second_row_node == 4'd15, word_of(second_row_node + 4'd1, second_check),
                            time_weight_word(second_check)};

  function automatic logic [5:0] lowest_bit(logic [5:0] bits);
    return bits & (~bits + 6'd1);
  endfunction

  function automatic edge_read_t pick_read(edge_read_t [5:0] reads, logic [5:0] select);
    edge_read_t result;
    result = '0;
    for (int c = 0; c < 6; c++) begin
      if (select[c]) begin
        result = result | reads[c];
      end
    end
    return result;
  endfunction

  // Pick the read that starts a visit, with the compare against the last judgement as the last select
  edge_read_t first_read;
  edge_read_t first_hit_read;
  edge_read_t second_read;
  edge_read_t start_read;
  edge_read_t continue_read;

  assign first_read = pick_read(first_reads, lowest_bit(~first_settled));
  assign first_hit_read = pick_read(first_reads, lowest_bit(~first_settled_hit));
  assign second_read = pick_read(second_reads, lowest_bit(~second_settled));
  assign start_read = !first_hit ? first_read : (&first_settled_hit) ? second_read : first_hit_read;
  assign continue_read = pick_read(visit_reads, lowest_bit(visit_codes));

  // Decide the cycle
  logic       grow_decide;
  logic       grow_stop;
  logic       erase_stop;
  logic [1:0] erase_stage;
  logic [4:0] list_issued;
  logic       start_done;
  logic       erase_point;
  logic       edges_done;
  logic       decide;
  logic       start_visit;
  logic       radius_step;
  logic       finish_growth;
  logic       mark_overrun;
  logic       start_erase;
  logic       list_read;

  assign start_done = phase == PHASE_START && list_issued == list_reads && !pending_valid && !head_valid;
  assign erase_point = start_done || (phase == PHASE_ERASE && erase_stage == 2'd0 && !holding);
  assign edges_done = erase_index == edge_total;
  assign decide = (phase == PHASE_GROW && grow_decide && !holding) || (erase_point && !erase_stop && edges_done);
  assign list_read = phase == PHASE_START && list_issued != list_reads;

  always_comb begin
    start_visit = 1'b0;
    radius_step = 1'b0;
    finish_growth = 1'b0;
    mark_overrun = 1'b0;
    start_erase = 1'b0;
    if (erase_point && (erase_stop || (!edges_done && grow_over))) begin
      finish_growth = 1'b1;
      mark_overrun = !erase_stop;
    end else if (erase_point && !edges_done) begin
      start_erase = 1'b1;
    end else if (decide) begin
      if (grow_stop) begin
        finish_growth = 1'b1;
      end else if (next_found || any_active) begin
        if (grow_over) begin
          finish_growth = 1'b1;
          mark_overrun = 1'b1;
        end else if (next_found) begin
          start_visit = 1'b1;
        end else begin
          radius_step = 1'b1;
        end
      end else begin
        finish_growth = 1'b1;
      end
    end
  end

  assign grow = radius_step;
  assign visit_clear = take;
  assign visit_restart = radius_step;
  assign visit_start = start_visit;
  assign visit_index = next_index;

  // Keep the next list word's address, kind and block as registers
  logic [7:0] list_address;
  logic       list_defects;
  logic [3:0] list_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_address <= DEFECT_LIST_WORD;
      list_defects <= 1'b0;
      list_block <= 4'd0;
    end else if (take) begin
      list_address <= take_defects != 7'd0 ? DEFECT_LIST_WORD : EDGE_LIST_WORD;
      list_defects <= take_defects != 7'd0;
      list_block <= 4'd0;
    end else if (list_read) begin
      if (list_defects && {1'b0, list_block} + 5'd1 == {1'b0, defect_words}) begin
        list_address <= EDGE_LIST_WORD;
        list_defects <= 1'b0;
        list_block <= 4'd0;
      end else begin
        list_address <= list_address + 8'd1;
        list_block <= list_block + 4'd1;
      end
    end
  end

  // Issue the node reads: list words, an erased edge's two ends, or a member's unsettled edges in code order
  // Every address select comes from registers but the last one, which waits for the candidates' compare with
  // the last judgement, so it sits next to the banks' pins.
  logic [5:0] issue_codes;
  logic [2:0] issue_code;
  logic [5:0] issue_rest;
  logic       continue_visit;
  logic       erase_far_issue;
  logic       list_pending;
  logic       use_start_read;
  logic [7:0] other_address;
  logic [7:0] request_address;

  assign continue_visit = phase == PHASE_GROW && visit_codes != 6'd0 && !holding;
  assign issue_codes = start_visit ? next_pending : visit_codes;

  always_comb begin
    issue_code = 3'd0;
    for (int k = 5; k >= 0; k--) begin
      if (issue_codes[k]) begin
        issue_code = 3'(k);
      end
    end
    issue_rest = issue_codes & ~(6'(1) << issue_code);
  end

  assign erase_far_issue = phase == PHASE_ERASE && erase_stage == 2'd1;
  assign issue = list_read || start_erase || erase_far_issue || start_visit || continue_visit;
  assign list_pending = phase == PHASE_START && list_issued != list_reads;
  assign use_start_read = phase == PHASE_GROW && grow_decide;

  // Take the erased edge's far end from the description of its first read, which is registered by then
  always_comb begin
    if (phase == PHASE_GROW) begin
      other_address = continue_read.address;
    end else if (list_pending) begin
      other_address = list_address;
    end else if (erase_stage == 2'd1) begin
      other_address = word_of(described_row, described_check);
    end else begin
      other_address = word_of(erase_row, erase_check);
    end
    request_address = use_start_read ? start_read.address : other_address;
  end

  assign issue_read = list_read || start_erase || (erase_far_issue && !described_bound)
                      || (start_visit && !start_read.bound) || (continue_visit && !continue_read.bound);

  // Read each growth edge's weight word beside its node read
  assign weight_read = start_visit || continue_visit;
  assign weight_address = {patch, use_start_read ? start_read.weight_word : continue_read.weight_word};

  always_comb begin
    issued = '0;
    issued.kind = ITEM_CHECK;
    issued.row = start_visit ? next_row : v_row;
    issued.check = start_visit ? next_check : v_check;
    issued.code = issue_code;
    issued.address = request_address;
    issued.last = issue_rest == 6'd0;
    if (list_read) begin
      issued.kind = list_defects ? ITEM_DEFECTS : ITEM_EDGES;
      issued.block = list_block;
    end else if (start_erase || erase_far_issue) begin
      issued.kind = start_erase ? ITEM_ERASE_NODE : ITEM_ERASE_FAR;
      issued.row = erase_row;
      issued.check = erase_check;
      issued.code = erase_code;
    end
  end

  // Drop the reads of a visit that ends early
  assign flush = judge && head.kind == ITEM_CHECK && (stop_now || bound_join_now || (join_now && !new_active));

  // Step through the phases
  logic peel_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else if (take) begin
      phase <= take_dropped ? PHASE_OUTPUT : PHASE_START;
    end else begin
      case (phase)
        PHASE_START: begin
          if (start_done) begin
            phase <= finish_growth ? PHASE_PEEL : decide ? PHASE_GROW : PHASE_ERASE;
          end
        end
        PHASE_ERASE: begin
          if (finish_growth) begin
            phase <= PHASE_PEEL;
          end else if (decide) begin
            phase <= PHASE_GROW;
          end
        end
        PHASE_GROW: begin
          if (finish_growth) begin
            phase <= PHASE_PEEL;
          end
        end
        PHASE_PEEL: begin
          if (peel_end) begin
            phase <= PHASE_OUTPUT;
          end
        end
        PHASE_OUTPUT: begin
          if (beat_valid && beat_ready && beat_last) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Track the erased edge's stage, the list reads and the visit
  always_ff @(posedge clk) begin
    if (rst || take) begin
      erase_stage <= 2'd0;
      erase_index <= 6'd0;
      erase_stop <= 1'b0;
      list_issued <= 5'd0;
      grow_decide <= 1'b0;
      grow_stop <= 1'b0;
      visit_codes <= 6'd0;
    end else begin
      if (list_read) begin
        list_issued <= list_issued + 5'd1;
      end
      if (start_erase) begin
        erase_stage <= 2'd1;
      end else if (erase_far_issue) begin
        erase_stage <= 2'd2;
        erase_index <= erase_index + 6'd1;
      end else if (erase_stage == 2'd2) begin
        erase_stage <= 2'd3;
      end else if (erase_stage == 2'd3) begin
        erase_stage <= 2'd0;
      end
      if (judge && (head.kind == ITEM_ERASE_NODE || head.kind == ITEM_ERASE_FAR) && stop_now) begin
        erase_stop <= 1'b1;
      end
      if (decide) begin
        grow_decide <= radius_step;
      end else if (judge && visit_over) begin
        grow_decide <= 1'b1;
      end
      if (judge && head.kind == ITEM_CHECK && stop_now) begin
        grow_stop <= 1'b1;
      end
      if (flush) begin
        visit_codes <= 6'd0;
      end else if (start_visit || continue_visit) begin
        visit_codes <= issue_rest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_visit) begin
      v_row <= next_row;
      v_check <= next_check;
      {visit_up_bound, visit_up_address} <= first_gone ? {second_reads[5].bound, second_reads[5].address[7:3]}
                                                       : {first_reads[5].bound, first_reads[5].address[7:3]};
      visit_down_address <= first_gone ? second_reads[4].address : first_reads[4].address;
      visit_time_word <= first_gone ? second_reads[4].weight_word : first_reads[4].weight_word;
      visit_space_reads <= first_gone ? second_reads[3:0] : first_reads[3:0];
    end
  end

  // Rebuild the time edges' reads of the visit
  // Both time edges have one weight word, and the node words of rows r + 1 and r - 1 lie 20 apart, or 116
  // across the row wrap, so the upper read's low three address bits follow from the lower one's.
  assign visit_reads[3:0] = visit_space_reads;
  assign visit_reads[4] = {1'b0, visit_down_address, visit_time_word};
  assign visit_reads[5] = {visit_up_bound, visit_up_address, !visit_down_address[2], visit_down_address[1:0],
                           visit_time_word};

  always_ff @(posedge clk) begin
    if (rst || take) begin
      after_radius <= 1'b0;
    end else begin
      after_radius <= radius_step;
    end
  end

  // Peel: each defect walks its tree to the root, toggling two edges a cycle
  logic         peel_walking;
  logic [1:0]   peel_kind;
  logic         peel_start;
  logic         peel_continue;
  logic         step_x_valid;
  logic [127:0] step_x;
  logic [1:0]   step_kind;
  logic [127:0] step_y;
  logic         second_edge;

  assign peel_start = phase == PHASE_PEEL && !peel_walking && next_found_peel && !peel_over;
  assign step_x_valid = peel_walking || peel_start;
  assign peel_step = phase == PHASE_PEEL && step_x_valid && !peel_over;
  assign peel_end = phase == PHASE_PEEL && !peel_step;
  assign peel_taken = peel_start ? next_select : 64'd0;

  // Select the walk registers unless a peel walk starts, by a register so that the select is early
  // The select is kept in four copies, one for each half of the two ports, to keep its fan-out low.
  logic [3:0]   peel_idle;
  logic [127:0] next_parent_select;

  always_ff @(posedge clk) begin
    if (rst || take) begin
      peel_idle <= 4'd0;
    end else begin
      peel_idle <= {4{(phase == PHASE_PEEL || finish_growth) && !(peel_step && peel_continue) && !peel_end}};
    end
  end

  assign next_parent_select = one_hot(next_parent);
  assign step_kind = peel_idle[0] ? next_kind : peel_kind;
  assign step_x = {peel_idle[1] ? 64'd0 : walk_x_select[127:64], peel_idle[0] ? next_select : walk_x_select[63:0]};
  assign step_y = {peel_idle[3] ? next_parent_select[127:64] : walk_y_select[127:64],
                   peel_idle[2] ? next_parent_select[63:0] : walk_y_select[63:0]};

  // The walk ports serve the re-rooting walk in growth and the peel walk after it
  assign a_select = step_x;
  assign b_select = step_y;

  assign second_edge = step_kind == PARENT_MEMBER && b_kind != PARENT_NONE;
  assign peel_continue = step_kind == PARENT_MEMBER && b_kind == PARENT_MEMBER && b_parent_kind != PARENT_NONE;

  always_ff @(posedge clk) begin
    if (rst || take) begin
      peel_walking <= 1'b0;
    end else begin
      peel_walking <= peel_step && peel_continue;
    end
  end

  always_ff @(posedge clk) begin
    if (peel_step) begin
      peel_kind <= b_parent_kind;
    end
  end

  // Toggle the flips and the next carry bits two cycles after the step: look up the qubits, then flip them
  logic       toggle [2];
  logic [3:0] toggle_row [2];
  logic [6:0] toggle_check [2];
  logic [2:0] toggle_code [2];
  logic [6:0] toggle_qubit [2];
  logic       flip [2];
  logic       flip_z [2];
  logic       flip_carry [2];
  logic [6:0] flip_qubit [2];
  logic [6:0] flip_check [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 2; k++) begin
        toggle[k] <= 1'b0;
        toggle_row[k] <= 4'd0;
        toggle_check[k] <= 7'd0;
        toggle_code[k] <= 3'd0;
      end
    end else begin
      toggle[0] <= peel_step;
      toggle_row[0] <= a_row;
      toggle_check[0] <= a_check;
      toggle_code[0] <= a_code;
      toggle[1] <= peel_step && second_edge;
      toggle_row[1] <= b_row;
      toggle_check[1] <= b_check;
      toggle_code[1] <= b_code;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_toggle
    /* verilator lint_off PINCONNECTEMPTY */
    match_edge_table u_toggle_table (
      .check       (toggle_check[k]),
      .code        (toggle_code[k][1:0]),
      .exists      (),
      .qubit       (toggle_qubit[k]),
      .other_valid (),
      .other_check (),
      .other_code  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge clk) begin
      if (rst) begin
        flip[k] <= 1'b0;
        flip_z[k] <= 1'b0;
        flip_carry[k] <= 1'b0;
        flip_qubit[k] <= 7'd0;
        flip_check[k] <= 7'd0;
      end else begin
        flip[k] <= toggle[k] && toggle_code[k] < 3'd4 && toggle_row[k] <= 4'd7 && toggle_row[k] >= {1'b0, first_row};
        flip_z[k] <= toggle_check[k] < 7'd40;
        flip_carry[k] <= toggle[k] && ((toggle_code[k] == 3'd5 && toggle_row[k] == 4'd7)
                                       || (toggle_code[k] == 3'd4 && toggle_row[k] == 4'd8));
        flip_qubit[k] <= toggle_qubit[k];
        flip_check[k] <= toggle_check[k];
      end
    end
  end

  logic [80:0] x_flips;
  logic [80:0] z_flips;
  logic [79:0] next_carry;
  logic [80:0] x_toggle;
  logic [80:0] z_toggle;
  logic [79:0] carry_toggle;

  always_comb begin
    x_toggle = '0;
    z_toggle = '0;
    carry_toggle = '0;
    for (int k = 0; k < 2; k++) begin
      if (flip[k] && flip_z[k]) begin
        z_toggle = z_toggle ^ (81'd1 << flip_qubit[k]);
      end
      if (flip[k] && !flip_z[k]) begin
        x_toggle = x_toggle ^ (81'd1 << flip_qubit[k]);
      end
      if (flip_carry[k]) begin
        carry_toggle = carry_toggle ^ (80'd1 << flip_check[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || take) begin
      x_flips <= '0;
      z_flips <= '0;
      next_carry <= '0;
    end else begin
      x_flips <= x_flips ^ x_toggle;
      z_flips <= z_flips ^ z_toggle;
      next_carry <= next_carry ^ carry_toggle;
    end
  end

  // Count the steps: every cycle of the list, erasure and growth phases but the last one, each peel step and
  // each beat taken
  logic counted;

  assign counted = (phase == PHASE_START || phase == PHASE_ERASE || phase == PHASE_GROW) && !finish_growth;

  assign step_taken = steps != 12'hfff && (counted || peel_step || (beat_valid && beat_ready));

  always_ff @(posedge clk) begin
    if (rst || take) begin
      steps <= 12'd0;
    end else if (step_taken) begin
      steps <= steps + 12'd1;
    end
  end

  // Mark the overrun
  // The guard can stop peeling inside a walk or between two walks while a defect still waits, and either
  // leaves the window unfinished.
  logic peel_cut;

  assign peel_cut = phase == PHASE_PEEL && peel_over && (peel_walking || next_found_peel);

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else if (take) begin
      overrun <= take_overrun && !take_dropped;
    end else if (mark_overrun || (judge && stop_now) || peel_cut) begin
      overrun <= 1'b1;
    end
  end

  // Drive the bank: list and node reads, and the write of an appended record
  assign node_enable = issue_read || write_due;
  assign node_write = write_due;
  // A record holds its member index + 1 in the low byte and zeros above
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      node_write_data[16 * i +: 16] = {8'd0, write_data[8 * i +: 8]};
    end
  end

  assign node_address = (use_start_read && !write_due) ? start_read.address : write_due ? write_address : other_address;

  // Emit the three beats from a register; the first output cycle loads the header
  logic beat_open;
  logic [1:0] beat_index;
  logic [80:0] beat_bits;

  assign beat_open = phase == PHASE_OUTPUT && !beat_valid && beat_index == 2'd0;

  always_ff @(posedge clk) begin
    if (rst || take) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
      beat_last <= 1'b0;
    end else if (beat_open) begin
      beat_valid <= 1'b1;
    end else if (beat_valid && beat_ready) begin
      beat_valid <= !beat_last;
      beat_index <= beat_index + 2'd1;
      beat_last <= beat_index == 2'd1;
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_open || (beat_valid && beat_ready)),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_bits <= '0;
    if (beat_open) begin
      beat_bits[3:0] <= patch;
      beat_bits[23:8] <= sequence_number;
      beat_bits[39:24] <= first_round;
      beat_bits[40] <= overrun;
      beat_bits[41] <= dropped;
    end else if (beat_index == 2'd0) begin
      beat_bits <= x_flips;
    end else begin
      beat_bits <= z_flips;
    end
  end

  // Leave the bits above the flips zero in every beat
  assign beat_data = {47'd0, beat_bits};

  assign carry_write = beat_valid && beat_ready && beat_last;
  assign carry_patch = patch;
  assign carry_data = dropped ? 80'd0 : next_carry;
  assign window_overrun = overrun;
  assign window_dropped = dropped;

  assign idle = phase == PHASE_IDLE;

  // Hold the checks until the first reset, since a random start state can break them before it
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst === 1'b1);
    reset_seen = 1'b1;
  end

  // Keep the pipeline within its two registers, and every merged write within the two writes remembered
  pipeline_depth: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(pending_valid && spare_valid && head_valid && !judge));

  no_read_at_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(write_due && issue_read));

endmodule
