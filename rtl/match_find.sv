// Matching step sequencer

module match_find (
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
  output logic         weights_in_use,
  output logic         window_open,
  input  logic         weights_ready,

  input  logic [9:0]   step_limit,
  input  logic [9:0]   peel_reserve,

  // Weight cache fill
  input  logic         weight_load,
  input  logic [3:0]   weight_load_index,
  input  logic [63:0]  weight_load_data,

  // Node banks, of which the window's is enabled
  output logic         node_enable,
  output logic         node_write,
  output logic [7:0]   node_address0,
  output logic [7:0]   node_address1,
  output logic [127:0] node_write_data0,
  output logic [127:0] node_write_data1,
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

  localparam logic [10:0] BOUND_LINK = 11'd1281;
  localparam logic [10:0] BOUND_NODE = 11'd1280;
  localparam logic [7:0]  DEFECT_LIST_WORD = 8'd160;
  localparam logic [7:0]  EDGE_LIST_WORD = 8'd168;

  localparam logic [1:0]  PARENT_MEMBER = 2'd0;
  localparam logic [1:0]  PARENT_NONE = 2'd1;
  localparam logic [1:0]  PARENT_BOUND = 2'd2;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_ERASE,
    PHASE_GROW,
    PHASE_PEEL,
    PHASE_OUTPUT
  } phase_t;

  // Kind of the node word returned in this cycle
  typedef enum logic [2:0] {
    READ_NONE,
    READ_LIST,
    READ_MEMBER,
    READ_CHECK,
    READ_FIND_U,
    READ_ERASE,
    READ_FIND_A
  } read_t;

  // Work waiting for a cycle without read data
  typedef enum logic [2:0] {
    PEND_NONE,
    PEND_NEXT,
    PEND_MEMBER,
    PEND_ERASE,
    PEND_GROW,
    PEND_WALK
  } pend_t;

  phase_t phase;
  read_t  read_kind;
  pend_t  pend;

  // The same, decoded into registered flags for the bank pins
  logic   kind_member;
  logic   kind_find;
  logic   kind_find_u;
  logic   kind_find_a;
  logic   kind_check_node;
  logic   kind_check_bound;
  logic   kind_erase;
  logic   kind_pend_next;
  logic   kind_pend_member;
  logic   kind_pend_erase;
  logic   kind_walk;

  // Window
  logic [3:0]   patch;
  logic [15:0]  sequence_number;
  logic [15:0]  first_round;
  logic [6:0]   defects;
  logic [5:0]   edge_total;
  logic [3:0]   first_row;
  logic         dropped;
  logic         overrun;
  logic [11:0]  steps;

  // Find state: the node whose word is returned this cycle
  logic [10:0]  cur_linear;
  logic [10:0]  cur_plus;

  // Member v under growth, or the erased edge's node a
  logic [6:0]   v_index;
  logic [10:0]  v_linear;
  logic         v_first;
  logic [10:0]  v_link;
  logic [3:0]   v_radius;
  logic [127:0] word_v;

  // Root of v's cluster
  logic [10:0]  rv;
  logic [10:0]  rv_plus;
  logic         rv_bound;
  logic         rv_odd;
  logic [127:0] word_r;

  // Root found for a join, written in the first cycle of the walk
  logic         union_pending;
  logic         union_bound;
  logic         union_odd;
  logic [127:0] word_u;

  // Edge under check
  logic [2:0]   u_code;
  logic         u_bound;
  logic [3:0]   u_row;
  logic [6:0]   u_check;
  logic [2:0]   u_back;
  logic [6:0]   u_index;
  logic         threshold_met;
  logic [3:0]   threshold;

  // Member order
  logic [7:0]   iteration_count;
  logic         found_odd;
  logic [7:0]   next_index;
  logic [6:0]   ahead_index;
  logic         at_end;
  logic [3:0]   next_row;
  logic [6:0]   next_check;
  logic [10:0]  next_node;
  logic [3:0]   after_row;
  logic [6:0]   after_check;
  logic [10:0]  after_linear;
  logic [32:0]  first_nodes;
  logic [10:0]  first_linear [2];
  logic [3:0]   start_row;
  logic [6:0]   start_check;

  // Erased edges
  logic [5:0]   erase_index;

  // Tree walk, for re-rooting and for peeling
  logic [6:0]   walk_index;
  logic [1:0]   walk_prev_kind;
  logic [6:0]   walk_prev_index;
  logic [2:0]   walk_prev_code;
  logic [2:0]   walk_prev_back;
  logic [6:0]   peel_defect;
  logic         peel_started;
  logic         peel_walking;

  // List reads of the start phase
  logic [4:0]   list_reads;
  logic [4:0]   list_issued;
  logic [4:0]   defect_words;
  logic [3:0]   list_block;
  logic         list_edge;

  // Results
  logic [80:0]  x_flips;
  logic [80:0]  z_flips;
  logic [79:0]  next_carry;
  logic [1:0]   beat_index;

  // Member table
  logic         members_clear;
  logic         block_write;
  logic [3:0]   block_count;
  logic [87:0]  block_nodes;
  logic         append;
  logic [3:0]   append_row;
  logic [6:0]   append_check;
  logic [1:0]   append_parent_kind;
  logic [6:0]   append_parent_index;
  logic [2:0]   append_code;
  logic [2:0]   append_back;
  logic [7:0]   member_count;
  logic         members_full;
  logic [3:0]   read_row;
  logic [6:0]   read_check;
  logic [1:0]   walk_parent_kind;
  logic [6:0]   walk_parent_index;
  logic [2:0]   walk_code;
  logic [2:0]   walk_back;
  logic [3:0]   walk_row;
  logic [6:0]   walk_check;
  logic         walk_root;
  logic         walk_write;
  logic [3:0]   lookup_row;
  logic [6:0]   lookup_check;
  logic         lookup_found;
  logic [6:0]   lookup_index;
  logic [63:0]  defect_root;

  match_members u_members (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .clear                   (members_clear),
    .block_write             (block_write),
    .block_index             (list_block),
    .block_count             (block_count),
    .block_nodes             (block_nodes),
    .append                  (append),
    .append_row              (append_row),
    .append_check            (append_check),
    .append_parent_kind      (append_parent_kind),
    .append_parent_index     (append_parent_index),
    .append_code             (append_code),
    .append_back             (append_back),
    .count                   (member_count),
    .full                    (members_full),
    .read_index              (ahead_index),
    .read_row                (read_row),
    .read_check              (read_check),
    .first_nodes             (first_nodes),
    .walk_index              (walk_index),
    .walk_parent_kind        (walk_parent_kind),
    .walk_parent_index       (walk_parent_index),
    .walk_code               (walk_code),
    .walk_back               (walk_back),
    .walk_row                (walk_row),
    .walk_check              (walk_check),
    .walk_root               (walk_root),
    .walk_write              (walk_write),
    .walk_write_parent_kind  (walk_prev_kind),
    .walk_write_parent_index (walk_prev_index),
    .walk_write_code         (walk_prev_code),
    .walk_write_back         (walk_prev_back),
    .lookup_row              (lookup_row),
    .lookup_check            (lookup_check),
    .lookup_found            (lookup_found),
    .lookup_index            (lookup_index),
    .defect_root             (defect_root)
  );

  // Edge iterator
  logic         list_write;
  logic [111:0] list_entries;
  logic [3:0]   erase_row;
  logic [6:0]   erase_check;
  logic [2:0]   erase_code;
  logic         edges_flush;
  logic         edges_load;
  logic [3:0]   edges_load_row;
  logic [6:0]   edges_load_check;
  logic [5:0]   edges_load_codes;
  logic         edges_load_zero;
  logic         edges_advance;
  logic         check_valid;
  logic [2:0]   check_code;
  logic         check_bound;
  logic [3:0]   check_row;
  logic [6:0]   check_check;
  logic [10:0]  check_linear;
  logic [2:0]   check_back;
  logic [3:0]   check_weight;

  match_edges u_edges (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .weight_load       (weight_load),
    .weight_load_index (weight_load_index),
    .weight_load_data  (weight_load_data),
    .list_write        (list_write),
    .list_block        (list_block[1:0]),
    .list_entries      (list_entries),
    .erase_index       (erase_index[4:0]),
    .erase_row         (erase_row),
    .erase_check       (erase_check),
    .erase_code        (erase_code),
    .flush             (edges_flush),
    .load              (edges_load),
    .load_row          (edges_load_row),
    .load_check        (edges_load_check),
    .load_codes        (edges_load_codes),
    .load_zero         (edges_load_zero),
    .advance           (edges_advance),
    .check_valid       (check_valid),
    .check_code        (check_code),
    .check_bound       (check_bound),
    .check_row         (check_row),
    .check_check       (check_check),
    .check_linear      (check_linear),
    .check_back        (check_back),
    .check_weight      (check_weight)
  );


  // Decode the record of the word returned this cycle at each bank, and select
  // the few result bits by the window's bank, so that the wide read data never
  // passes the bank select on its way back to the pins
  logic         bank;
  logic [127:0] bank_data [2];
  logic [15:0]  bank_record [2];
  logic [7:0]   bank_parent_word [2];
  logic [1:0]   bank_self;
  logic [1:0]   bank_bound;
  logic [1:0]   bank_zero;
  logic [1:0]   bank_same_link;
  logic [127:0] node_read_data;
  logic [127:0] node_write_data;
  logic [15:0]  record;
  logic [10:0]  link;
  logic [3:0]   radius;
  logic         odd;
  logic         link_self;
  logic         link_bound;
  logic         link_zero;
  logic         at_root;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= 1'b0;
    end else if (take) begin
      bank <= take_bank;
    end
  end

  assign bank_data[0] = node_read_data0;
  assign bank_data[1] = node_read_data1;

  // Find the parent's word, (link - 1) div 8, with each bit's borrow from the
  // bits below it, since a ripple decrement is the longest part of the loop
  for (genvar b = 0; b < 2; b++) begin : gen_decode
    logic [10:0] record_link;
    logic [7:0]  borrow;

    assign bank_record[b] = bank_data[b][16 * cur_linear[2:0] +: 16];
    assign record_link = bank_record[b][15:5];
    assign borrow[0] = record_link[2:0] == 3'd0;
    for (genvar i = 1; i < 8; i++) begin : gen_borrow
      assign borrow[i] = borrow[0] && record_link[i + 2:3] == '0;
    end
    assign bank_parent_word[b] = record_link[10:3] ^ borrow;
    assign bank_self[b] = bank_record[b][15:5] == cur_plus;
    assign bank_bound[b] = bank_record[b][15:5] == BOUND_LINK;
    assign bank_zero[b] = bank_record[b][15:5] == 11'd0;
    assign bank_same_link[b] = bank_record[b][15:5] == v_link;
  end

  assign node_read_data = bank ? node_read_data1 : node_read_data0;
  assign record = bank_record[bank];
  assign link = record[15:5];
  assign radius = record[4:1];
  assign odd = record[0];
  assign link_self = bank_self[bank];
  assign link_bound = bank_bound[bank];
  assign link_zero = bank_zero[bank];
  assign at_root = link_self || link_bound;

  // Prepare the candidates that do not wait for the read data
  logic [10:0] next_linear;
  logic [10:0] erase_linear;
  logic [7:0]  member_address;
  logic [7:0]  next_address;
  logic        rv_above_cur;
  logic [15:0] word_r_record;
  logic [4:0]  word_v_state;
  logic        grow_over;
  logic        peel_over;

  // Start the next member, or member 0 when an iteration has ended
  for (genvar i = 0; i < 2; i++) begin : gen_first_linear
    assign first_linear[i] = {first_nodes[11 * i + 7 +: 4], 6'd0} + {2'd0, first_nodes[11 * i + 7 +: 4], 4'd0}
                             + {4'd0, first_nodes[11 * i +: 7]};
  end

  assign after_linear = {after_row, 6'd0} + {2'd0, after_row, 4'd0} + {4'd0, after_check};
  assign start_row = at_end ? first_nodes[10:7] : next_row;
  assign start_check = at_end ? first_nodes[6:0] : next_check;
  assign next_linear = at_end ? first_linear[0] : next_node;
  assign erase_linear = {erase_row, 6'd0} + {2'd0, erase_row, 4'd0} + {4'd0, erase_check};
  assign member_address = next_linear[10:3];

  always_comb begin
    if (check_valid) begin
      next_address = check_linear[10:3];
    end else if (phase == PHASE_ERASE) begin
      next_address = erase_linear[10:3];
    end else begin
      next_address = next_linear[10:3];
    end
  end

  assign rv_above_cur = rv > cur_linear;
  assign word_r_record = word_r[16 * rv[2:0] +: 16];
  assign word_v_state = word_v[16 * v_linear[2:0] +: 5];

  // Check the step limit ahead of the member or edge that would start now,
  // against thresholds registered once a window so that no sum sits on the decision
  logic [12:0] grow_threshold;
  logic [12:0] peel_threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      grow_threshold <= 13'd0;
      peel_threshold <= 13'd0;
    end else if (take) begin
      grow_threshold <= {3'd0, step_limit} - {3'd0, peel_reserve} - 13'd3;
      peel_threshold <= {3'd0, step_limit} - 13'd3;
    end
  end

  assign grow_over = grow_threshold[12] || {1'b0, steps} > grow_threshold;
  assign peel_over = peel_threshold[12] || {1'b0, steps} > peel_threshold;

  // Find the next defect that has a tree edge to walk
  logic [63:0] peel_mask;
  logic        peel_found;
  logic [6:0]  peel_next;

  always_comb begin
    peel_found = 1'b0;
    peel_next = 7'd0;
    for (int i = 0; i < 64; i++) begin
      peel_mask[i] = !defect_root[i] && (7'(i) < defects) && (!peel_started || 7'(i) > peel_defect);
    end
    for (int i = 63; i >= 0; i--) begin
      if (peel_mask[i]) begin
        peel_found = 1'b1;
        peel_next = 7'(i);
      end
    end
  end

  // Decide the cycle
  logic         sel_parent;
  logic         sel_read;
  logic         sel_write;
  logic         union_write;
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [1:0]   step_add;

  logic         do_next;
  logic         do_member;
  logic         do_erase;
  logic         do_join;
  logic         do_peel_start;
  logic         over_now;
  logic         start_member;
  logic         start_erase;
  logic         issue_check;
  logic         end_growth;
  logic         to_grow;

  logic         mark_overrun;
  logic         grow_v;
  logic         capture_r;
  logic         capture_u;
  logic         set_rv;
  logic         set_rv_bound;

  logic         ru_bound;
  logic         same_cluster;

  phase_t       phase_next;
  read_t        read_next;
  pend_t        pend_next;

  assign union_write = read_kind == READ_NONE && pend == PEND_WALK && union_pending;

  always_comb begin
    sel_parent = 1'b0;
    sel_read = 1'b0;
    sel_write = 1'b0;
    step_add = 2'd0;
    do_next = 1'b0;
    do_member = 1'b0;
    do_join = 1'b0;
    mark_overrun = 1'b0;
    capture_r = 1'b0;
    capture_u = 1'b0;
    set_rv = 1'b0;
    set_rv_bound = link_bound;
    ru_bound = link_bound;
    append = 1'b0;
    append_row = u_row;
    append_check = u_check;
    append_parent_kind = PARENT_MEMBER;
    append_parent_index = v_index;
    append_code = u_back;
    append_back = u_code;
    walk_write = 1'b0;
    read_next = READ_NONE;
    pend_next = PEND_NONE;

    // Words returned by a find, a check or an erased edge
    case (read_kind)
      READ_MEMBER: begin
        if (!at_root) begin
          sel_parent = 1'b1;
          read_next = READ_MEMBER;
        end else begin
          set_rv = 1'b1;
          capture_r = 1'b1;
          if (link_bound || !odd) begin
            if (!v_first && v_link != link) begin
              sel_write = 1'b1;
              pend_next = PEND_MEMBER;
            end else begin
              do_member = 1'b1;
            end
          end else begin
            sel_write = 1'b1;
            pend_next = PEND_NEXT;
          end
        end
      end

      READ_CHECK, READ_FIND_U: begin
        if (read_kind == READ_CHECK && !(threshold_met || (!u_bound && radius >= threshold))) begin
          do_next = 1'b1;
        end else if (read_kind == READ_CHECK && u_bound) begin
          ru_bound = 1'b1;
          do_join = 1'b1;
        end else if (read_kind == READ_CHECK && link_zero) begin
          if (members_full) begin
            mark_overrun = 1'b1;
            do_next = 1'b1;
          end else begin
            sel_write = 1'b1;
            append = 1'b1;
            pend_next = PEND_NEXT;
          end
        end else if (!at_root) begin
          sel_parent = 1'b1;
          read_next = READ_FIND_U;
        end else begin
          do_join = 1'b1;
        end
      end

      READ_ERASE: begin
        if (link_zero) begin
          if (members_full) begin
            mark_overrun = 1'b1;
            pend_next = PEND_ERASE;
          end else begin
            sel_write = 1'b1;
            append = 1'b1;
            append_parent_kind = PARENT_NONE;
            append_parent_index = 7'd0;
            append_code = 3'd0;
            append_back = 3'd0;
            set_rv = 1'b1;
            set_rv_bound = 1'b0;
            capture_r = 1'b1;
            pend_next = PEND_NEXT;
          end
        end else if (!at_root) begin
          sel_parent = 1'b1;
          read_next = READ_FIND_A;
        end else begin
          set_rv = 1'b1;
          capture_r = 1'b1;
          pend_next = PEND_NEXT;
        end
      end

      READ_FIND_A: begin
        if (!at_root) begin
          sel_parent = 1'b1;
          read_next = READ_FIND_A;
        end else begin
          set_rv = 1'b1;
          capture_r = 1'b1;
          do_next = 1'b1;
        end
      end

      default: begin
        case (pend)
          PEND_NEXT: begin
            do_next = 1'b1;
          end
          PEND_MEMBER: begin
            do_member = 1'b1;
          end
          PEND_WALK: begin
            walk_write = 1'b1;
            sel_write = union_pending;
            if (walk_parent_kind == PARENT_NONE) begin
              if (union_pending || !check_valid) begin
                pend_next = PEND_NEXT;
              end else begin
                do_next = 1'b1;
              end
            end else begin
              pend_next = PEND_WALK;
            end
          end
          default: begin
          end
        endcase
      end
    endcase

    // Join the clusters of a grown edge: the root just read is written now and
    // the root of v in the first cycle of the tree walk, so that a write made
    // while the read data arrives only ever goes to the word just read
    same_cluster = rv_bound ? ru_bound : (!ru_bound && rv == cur_linear);
    if (do_join) begin
      if (same_cluster) begin
        do_next = 1'b1;
      end else begin
        sel_write = !ru_bound;
        capture_u = 1'b1;
        pend_next = PEND_WALK;
      end
    end

    // Issue the next check, or start the next member or erased edge
    issue_check = do_next && check_valid;
    do_erase = (do_next && !check_valid && phase == PHASE_ERASE) || (read_kind == READ_NONE && pend == PEND_ERASE);
    do_member = do_member || (do_next && !check_valid && phase == PHASE_GROW);
    over_now = grow_over;

    end_growth = do_member && at_end && !found_odd;
    start_member = do_member && !end_growth && !over_now;
    to_grow = do_erase && erase_index == edge_total;
    start_erase = do_erase && !to_grow && !over_now;
    do_peel_start = (do_member && !end_growth && over_now) || end_growth || (do_erase && !to_grow && over_now);

    if (issue_check) begin
      sel_read = !check_bound;
      read_next = READ_CHECK;
    end
    if (start_member) begin
      sel_read = 1'b1;
      read_next = READ_MEMBER;
    end
    if (start_erase) begin
      sel_read = 1'b1;
      read_next = READ_ERASE;
    end
    if (to_grow) begin
      pend_next = PEND_GROW;
    end

    // Count the steps of this cycle
    step_add = {1'b0, sel_parent || sel_read || sel_write || (issue_check && check_bound)};
    if (read_kind == READ_NONE && pend == PEND_WALK) begin
      step_add = union_pending ? 2'd2 : 2'd1;
    end
    if (read_kind == READ_NONE && pend == PEND_WALK && !union_pending && issue_check) begin
      step_add = 2'd2;
    end
  end

  // Drive the bank pins from flat terms of the read data and registered flags,
  // since the case analysis above is too deep for the find loop
  logic grown_node;
  logic same_root;
  logic member_start_ok;
  logic erase_start_ok;
  logic next_ok;
  logic go_member;
  logic go_next;
  logic pin_parent;
  logic pin_write;
  logic pin_read;

  assign grown_node = threshold_met || radius >= threshold;
  assign same_root = !rv_bound && rv == cur_linear;
  assign member_start_ok = !(at_end && !found_odd) && !grow_over;
  assign erase_start_ok = erase_index != edge_total && !grow_over;
  assign next_ok = check_valid ? !check_bound : (phase == PHASE_ERASE) ? erase_start_ok : member_start_ok;

  assign pin_parent = !at_root && (kind_find || (!link_zero && (kind_erase || (kind_check_node && grown_node))));

  assign pin_write = (kind_member && at_root && ((!link_bound && odd) || (!v_first && !bank_same_link[bank])))
                     || (((kind_check_node && grown_node) || kind_find_u) && link_self && !same_root)
                     || (((kind_check_node && grown_node) || kind_erase) && link_zero && !members_full)
                     || union_write;

  assign go_member = (kind_member && at_root && (link_bound || !odd) && (v_first || bank_same_link[bank]))
                     || kind_pend_member;
  assign go_next = (kind_check_node && (!grown_node || (link_zero && members_full)
                                        || (link_self && same_root) || (link_bound && rv_bound)))
                   || (kind_check_bound && (!threshold_met || rv_bound))
                   || (kind_find_u && ((link_self && same_root) || (link_bound && rv_bound)))
                   || (kind_find_a && at_root)
                   || kind_pend_next
                   || (kind_walk && !union_pending && check_valid && walk_parent_kind == PARENT_NONE);

  assign pin_read = (go_member && member_start_ok)
                    || (go_next && next_ok)
                    || (kind_pend_erase && erase_start_ok);

  // Hold the checks until the first reset, since a random start state can break them before it
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst === 1'b1);
    reset_seen = 1'b1;
  end

  parent_terms: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) pin_parent == sel_parent);
  write_terms: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) pin_write == sel_write);
  read_terms: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) pin_read == sel_read);

  // Select the address; the parent path carries nothing but this multiplexer
  assign read_address = (read_kind == READ_MEMBER || (read_kind == READ_NONE && pend == PEND_MEMBER)) ? member_address : next_address;

  always_comb begin
    if (read_kind == READ_MEMBER) begin
      write_address = v_linear[10:3];
    end else if (union_write) begin
      write_address = rv[10:3];
    end else begin
      write_address = cur_linear[10:3];
    end
  end

  // Build the write data of the three kinds of write from the latest copies,
  // each bank from its own read data
  logic [4:0]   v_state;
  logic [3:0]   v_radius_grown;
  logic [15:0]  v_record_new;
  logic [10:0]  cur_link_new;
  logic         cur_odd_new;
  logic [10:0]  rv_link_new;
  logic         rv_odd_new;
  logic [127:0] rv_word_new;
  logic [127:0] bank_write_data [2];

  // Grow v when the root just read is an odd root of a cluster apart from the boundary
  assign grow_v = read_kind == READ_MEMBER && at_root && !link_bound && odd;
  assign v_state = v_first ? record[4:0] : word_v_state;
  assign v_radius_grown = (v_state[4:1] == 4'd15) ? 4'd15 : v_state[4:1] + 4'd1;
  assign v_record_new = {link, grow_v ? v_radius_grown : v_state[4:1], v_state[0]};

  // The root just read: linked to the other root if it is the larger, else given the joint parity
  always_comb begin
    if (read_kind == READ_ERASE) begin
      cur_link_new = cur_plus;
    end else if (rv_bound) begin
      cur_link_new = BOUND_LINK;
    end else if (link_zero || !rv_above_cur) begin
      cur_link_new = rv_plus;
    end else begin
      cur_link_new = cur_plus;
    end
    cur_odd_new = (read_kind != READ_ERASE && !link_zero && !rv_bound && rv_above_cur) ? rv_odd ^ odd : odd;
  end

  // The root of v: to the boundary, linked to the root read before, or given the joint parity
  always_comb begin
    if (union_bound) begin
      rv_link_new = BOUND_LINK;
    end else if (rv_above_cur) begin
      rv_link_new = cur_plus;
    end else begin
      rv_link_new = word_r_record[15:5];
    end
    rv_odd_new = (!union_bound && !rv_above_cur) ? rv_odd ^ union_odd : word_r_record[0];
    rv_word_new = word_r;
    for (int i = 0; i < 8; i++) begin
      if (rv[2:0] == 3'(i)) begin
        rv_word_new[16 * i +: 16] = {rv_link_new, word_r_record[4:1], rv_odd_new};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_write_data
    always_comb begin
      if (kind_member) begin
        bank_write_data[b] = v_first ? bank_data[b] : word_v;
        for (int i = 0; i < 8; i++) begin
          if (v_linear[2:0] == 3'(i)) begin
            bank_write_data[b][16 * i +: 16] = v_record_new;
          end
        end
      end else if (union_write) begin
        bank_write_data[b] = rv_word_new;
      end else begin
        bank_write_data[b] = bank_data[b];
        for (int i = 0; i < 8; i++) begin
          if (cur_linear[2:0] == 3'(i)) begin
            bank_write_data[b][16 * i +: 16] = {cur_link_new, radius, cur_odd_new};
          end
        end
      end
    end
  end

  assign node_write_data0 = bank_write_data[0];
  assign node_write_data1 = bank_write_data[1];
  assign node_write_data = bank_write_data[bank];

  // Drive the bank, with list reads in the start phase
  logic       list_read;
  logic [7:0] list_address;

  assign list_read = phase == PHASE_START && list_issued != list_reads;
  assign list_address = (list_issued < defect_words) ? DEFECT_LIST_WORD + {3'd0, list_issued} : EDGE_LIST_WORD + {3'd0, list_issued - defect_words};

  assign node_enable = pin_parent || pin_read || pin_write || list_read;
  assign node_write = pin_write;

  always_comb begin
    if (list_read) begin
      node_address0 = list_address;
      node_address1 = list_address;
    end else if (pin_parent) begin
      node_address0 = bank_parent_word[0];
      node_address1 = bank_parent_word[1];
    end else if (pin_write) begin
      node_address0 = write_address;
      node_address1 = write_address;
    end else begin
      node_address0 = read_address;
      node_address1 = read_address;
    end
  end

  // Snoop every write into the held word copies
  logic write_hits_v;
  logic write_hits_r;
  logic write_hits_cur;

  assign write_hits_v = sel_write && write_address == v_linear[10:3];
  assign write_hits_r = sel_write && write_address == rv[10:3];
  assign write_hits_cur = sel_write && write_address == cur_linear[10:3];

  logic word_v_clk;
  logic word_r_clk;
  logic word_u_clk;

  clock_gate u_word_v_gate (
    .clk         (clk),
    .enable      ((read_kind == READ_MEMBER && v_first) || write_hits_v),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (word_v_clk)
  );

  always_ff @(posedge word_v_clk) begin
    if (read_kind == READ_MEMBER && v_first) begin
      word_v <= node_read_data;
    end else begin
      word_v <= node_write_data;
    end
  end

  clock_gate u_word_r_gate (
    .clk         (clk),
    .enable      (capture_r || write_hits_r || (union_write && !union_bound && rv_above_cur)),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (word_r_clk)
  );

  always_ff @(posedge word_r_clk) begin
    if (capture_r) begin
      word_r <= write_hits_cur ? node_write_data : node_read_data;
    end else if (union_write && !union_bound && rv_above_cur) begin
      word_r <= (rv[10:3] == cur_linear[10:3]) ? node_write_data : word_u;
    end else begin
      word_r <= node_write_data;
    end
  end

  clock_gate u_word_u_gate (
    .clk         (clk),
    .enable      (capture_u || write_hits_cur),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (word_u_clk)
  );

  always_ff @(posedge word_u_clk) begin
    if (capture_u && !sel_write) begin
      word_u <= node_read_data;
    end else begin
      word_u <= node_write_data;
    end
  end

  // Feed the member table and the edge iterator
  assign members_clear = take;
  assign lookup_row = check_valid ? check_row : erase_row;
  assign lookup_check = check_valid ? check_check : erase_check;

  assign edges_flush = take || (read_kind == READ_ERASE && link_zero && members_full);
  assign edges_load = start_member || start_erase;
  assign edges_load_row = start_erase ? erase_row : start_row;
  assign edges_load_check = start_erase ? erase_check : start_check;
  assign edges_load_codes = start_erase ? (6'd1 << erase_code) : 6'b111111;
  assign edges_load_zero = start_erase;
  assign edges_advance = issue_check;

  // Unpack the list words
  assign block_write = read_kind == READ_LIST && !list_edge;
  assign list_write = read_kind == READ_LIST && list_edge;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      block_nodes[11 * i +: 11] = node_read_data[16 * i +: 11];
    end
    for (int i = 0; i < 8; i++) begin
      list_entries[14 * i +: 14] = node_read_data[16 * i +: 14];
    end
    if (defects - {list_block, 3'd0} >= 7'd8) begin
      block_count = 4'd8;
    end else begin
      block_count = 4'(defects - {list_block, 3'd0});
    end
  end

  // Walk the tree of a defect while peeling
  // A walk ends on its tree root, one cycle without a step, or after the edge to B
  logic peel_step;
  logic peel_select;

  assign peel_step = phase == PHASE_PEEL && peel_walking && !walk_root && !peel_over;
  assign peel_select = !peel_walking || walk_root || (peel_step && walk_parent_kind == PARENT_BOUND);

  // Advance the phase
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (take) begin
          phase_next = take_dropped ? PHASE_OUTPUT : PHASE_START;
        end
      end
      PHASE_START: begin
        if (list_issued == list_reads && read_kind != READ_LIST) begin
          phase_next = PHASE_ERASE;
        end
      end
      PHASE_ERASE: begin
        if (to_grow) begin
          phase_next = PHASE_GROW;
        end else if (do_peel_start) begin
          phase_next = PHASE_PEEL;
        end
      end
      PHASE_GROW: begin
        if (do_peel_start || (pend == PEND_GROW && weights_ready && member_count == 8'd0)) begin
          phase_next = PHASE_PEEL;
        end
      end
      PHASE_PEEL: begin
        if ((peel_walking && !walk_root && peel_over) || (peel_select && !peel_found)) begin
          phase_next = PHASE_OUTPUT;
        end
      end
      PHASE_OUTPUT: begin
        if (beat_valid && beat_ready && beat_last) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  read_t read_kind_d;
  pend_t pend_d;

  always_comb begin
    if (phase == PHASE_START) begin
      read_kind_d = list_read ? READ_LIST : READ_NONE;
      pend_d = (phase_next == PHASE_ERASE) ? PEND_ERASE : PEND_NONE;
    end else if (phase == PHASE_GROW && pend == PEND_GROW) begin
      read_kind_d = READ_NONE;
      pend_d = !weights_ready ? PEND_GROW : (member_count == 8'd0) ? PEND_NONE : PEND_MEMBER;
    end else if (phase_next == PHASE_PEEL || phase_next == PHASE_OUTPUT || phase_next == PHASE_IDLE) begin
      read_kind_d = READ_NONE;
      pend_d = PEND_NONE;
    end else begin
      read_kind_d = read_next;
      pend_d = pend_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      read_kind <= READ_NONE;
      pend <= PEND_NONE;
      kind_member <= 1'b0;
      kind_find <= 1'b0;
      kind_find_u <= 1'b0;
      kind_find_a <= 1'b0;
      kind_check_node <= 1'b0;
      kind_check_bound <= 1'b0;
      kind_erase <= 1'b0;
      kind_pend_next <= 1'b0;
      kind_pend_member <= 1'b0;
      kind_pend_erase <= 1'b0;
      kind_walk <= 1'b0;
    end else begin
      phase <= phase_next;
      read_kind <= read_kind_d;
      pend <= pend_d;
      kind_member <= read_kind_d == READ_MEMBER;
      kind_find <= read_kind_d == READ_MEMBER || read_kind_d == READ_FIND_U || read_kind_d == READ_FIND_A;
      kind_find_u <= read_kind_d == READ_FIND_U;
      kind_find_a <= read_kind_d == READ_FIND_A;
      kind_check_node <= read_kind_d == READ_CHECK && !check_bound;
      kind_check_bound <= read_kind_d == READ_CHECK && check_bound;
      kind_erase <= read_kind_d == READ_ERASE;
      kind_pend_next <= read_kind_d == READ_NONE && pend_d == PEND_NEXT;
      kind_pend_member <= read_kind_d == READ_NONE && pend_d == PEND_MEMBER;
      kind_pend_erase <= read_kind_d == READ_NONE && pend_d == PEND_ERASE;
      kind_walk <= read_kind_d == READ_NONE && pend_d == PEND_WALK;
    end
  end

  // Take the window
  always_ff @(posedge clk) begin
    if (rst) begin
      patch <= 4'd0;
      sequence_number <= 16'd0;
      first_round <= 16'd0;
      defects <= 7'd0;
      edge_total <= 6'd0;
      first_row <= 4'd0;
      dropped <= 1'b0;
      list_reads <= 5'd0;
      defect_words <= 5'd0;
    end else if (take) begin
      patch <= take_patch;
      sequence_number <= take_sequence;
      first_round <= take_round - 16'd15;
      defects <= take_defects;
      edge_total <= take_edges;
      // Only a patch's first window has rows before round 0, and it closes at R = offset + 8
      first_row <= take_first ? {1'b0, ~take_round[2:0]} : 4'd0;
      dropped <= take_dropped;
      defect_words <= 5'((take_defects + 7'd7) >> 3);
      list_reads <= 5'((take_defects + 7'd7) >> 3) + 5'((take_edges + 6'd7) >> 3);
    end
  end

  // Issue the list reads in order and tag their data
  always_ff @(posedge clk) begin
    if (rst || take) begin
      list_issued <= 5'd0;
      list_block <= 4'd0;
      list_edge <= 1'b0;
    end else if (list_read) begin
      list_issued <= list_issued + 5'd1;
      list_edge <= list_issued >= defect_words;
      list_block <= 4'((list_issued < defect_words) ? list_issued : list_issued - defect_words);
    end
  end

  // Count the steps
  always_ff @(posedge clk) begin
    if (rst) begin
      steps <= 12'd0;
    end else if (take) begin
      steps <= {5'd0, take_defects};
    end else begin
      if (steps + {10'd0, step_add} + {11'd0, peel_step} + {11'd0, beat_valid && beat_ready} < steps) begin
        steps <= 12'hfff;
      end else begin
        steps <= steps + {10'd0, step_add} + {11'd0, peel_step} + {11'd0, beat_valid && beat_ready};
      end
    end
  end

  // Mark the overrun
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else if (take) begin
      overrun <= take_overrun && !take_dropped;
    end else if (phase == PHASE_PEEL && peel_walking && !walk_root && peel_over) begin
      overrun <= 1'b1;
    end else if (do_peel_start && phase != PHASE_PEEL) begin
      overrun <= overrun || !end_growth;
    end else if (mark_overrun) begin
      overrun <= 1'b1;
    end
  end

  // Hold the find state
  always_ff @(posedge clk) begin
    if (sel_parent) begin
      cur_linear <= link - 11'd1;
      cur_plus <= link;
    end else if (start_member) begin
      cur_linear <= next_linear;
      cur_plus <= next_linear + 11'd1;
    end else if (start_erase) begin
      cur_linear <= erase_linear;
      cur_plus <= erase_linear + 11'd1;
    end else if (issue_check) begin
      cur_linear <= check_linear;
      cur_plus <= check_linear + 11'd1;
    end
  end

  // Hold the member under growth
  always_ff @(posedge clk) begin
    if (rst) begin
      v_first <= 1'b0;
    end else if (start_member) begin
      v_first <= 1'b1;
    end else if (read_kind == READ_MEMBER) begin
      v_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_member) begin
      v_index <= at_end ? 7'd0 : next_index[6:0];
      v_linear <= next_linear;
    end else if (read_kind == READ_ERASE) begin
      v_index <= link_zero ? member_count[6:0] : lookup_index;
    end
    if (read_kind == READ_MEMBER && v_first) begin
      v_link <= link;
    end
    if (grow_v) begin
      v_radius <= v_record_new[4:1];
    end else if (start_erase) begin
      v_radius <= 4'd0;
    end
  end

  // Hold the root of the growing cluster
  always_ff @(posedge clk) begin
    if (rst) begin
      rv <= 11'd0;
      rv_plus <= 11'd1;
      rv_bound <= 1'b0;
      rv_odd <= 1'b0;
    end else if (set_rv) begin
      rv <= set_rv_bound ? BOUND_NODE : cur_linear;
      rv_plus <= set_rv_bound ? BOUND_LINK : cur_plus;
      rv_bound <= set_rv_bound;
      rv_odd <= odd && !set_rv_bound;
    end else if (union_write) begin
      if (union_bound) begin
        rv <= BOUND_NODE;
        rv_plus <= BOUND_LINK;
        rv_bound <= 1'b1;
        rv_odd <= 1'b0;
      end else begin
        if (rv_above_cur) begin
          rv <= cur_linear;
          rv_plus <= cur_plus;
        end
        rv_odd <= rv_odd ^ union_odd;
      end
    end
  end

  // Hold the edge under check
  always_ff @(posedge clk) begin
    if (issue_check) begin
      u_code <= check_code;
      u_bound <= check_bound;
      u_row <= check_row;
      u_check <= check_check;
      u_back <= check_back;
      threshold_met <= v_radius >= check_weight;
      threshold <= check_weight - v_radius;
    end else if (start_erase) begin
      u_row <= erase_row;
      u_check <= erase_check;
    end
    if (read_kind == READ_CHECK) begin
      u_index <= lookup_index;
    end
  end

  // Step through the members with two prefetched, so that no sum comes before
  // the table read; growth opens with an empty iteration that found an odd cluster
  always_ff @(posedge clk) begin
    if (rst) begin
      iteration_count <= 8'd0;
      found_odd <= 1'b0;
      next_index <= 8'd0;
      ahead_index <= 7'd2;
      at_end <= 1'b1;
    end else if (phase == PHASE_GROW && pend == PEND_GROW) begin
      iteration_count <= 8'd0;
      found_odd <= 1'b1;
      next_index <= 8'd0;
      at_end <= 1'b1;
    end else if (start_member) begin
      if (at_end) begin
        iteration_count <= member_count;
        found_odd <= 1'b0;
        next_index <= 8'd1;
        ahead_index <= 7'd3;
        at_end <= member_count == 8'd1;
      end else begin
        next_index <= next_index + 8'd1;
        ahead_index <= ahead_index + 7'd1;
        at_end <= next_index + 8'd1 == iteration_count;
      end
    end else if (grow_v) begin
      found_odd <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_member) begin
      if (at_end) begin
        next_row <= first_nodes[21:18];
        next_check <= first_nodes[17:11];
        next_node <= first_linear[1];
        after_row <= first_nodes[32:29];
        after_check <= first_nodes[28:22];
      end else begin
        next_row <= after_row;
        next_check <= after_check;
        next_node <= after_linear;
        after_row <= read_row;
        after_check <= read_check;
      end
    end
  end

  // Step through the erased edges
  always_ff @(posedge clk) begin
    if (rst || take) begin
      erase_index <= 6'd0;
    end else if (start_erase) begin
      erase_index <= erase_index + 6'd1;
    end
  end

  // Walk a tree, re-rooting it or peeling it; each entry keeps the code of its
  // edge seen from both ends, so that reversing an edge needs no table
  logic [6:0] u_index_now;

  assign u_index_now = (read_kind == READ_CHECK) ? lookup_index : u_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_index <= 7'd0;
      walk_prev_kind <= PARENT_NONE;
      walk_prev_index <= 7'd0;
      walk_prev_code <= 3'd0;
      walk_prev_back <= 3'd0;
      union_pending <= 1'b0;
      union_bound <= 1'b0;
      union_odd <= 1'b0;
      peel_defect <= 7'd0;
      peel_started <= 1'b0;
      peel_walking <= 1'b0;
    end else if (do_join && !same_cluster) begin
      union_pending <= !rv_bound;
      union_bound <= ru_bound;
      union_odd <= odd;
      if (ru_bound) begin
        walk_index <= v_index;
        walk_prev_kind <= u_bound ? PARENT_BOUND : PARENT_MEMBER;
        walk_prev_index <= u_index_now;
        walk_prev_code <= u_code;
        walk_prev_back <= u_back;
      end else begin
        walk_index <= u_index_now;
        walk_prev_kind <= PARENT_MEMBER;
        walk_prev_index <= v_index;
        walk_prev_code <= u_back;
        walk_prev_back <= u_code;
      end
    end else if (read_kind == READ_NONE && pend == PEND_WALK) begin
      union_pending <= 1'b0;
      walk_index <= walk_parent_index;
      walk_prev_kind <= PARENT_MEMBER;
      walk_prev_index <= walk_index;
      walk_prev_code <= walk_back;
      walk_prev_back <= walk_code;
    end else if (phase == PHASE_PEEL) begin
      if (peel_select) begin
        peel_walking <= peel_found;
        peel_started <= 1'b1;
        peel_defect <= peel_next;
        walk_index <= peel_next;
      end else begin
        walk_index <= walk_parent_index;
      end
    end else begin
      peel_walking <= 1'b0;
      peel_started <= 1'b0;
    end
  end

  // Toggle the flips and the next carry bits two cycles after the walk step:
  // look up the qubit, then flip it
  logic       toggle;
  logic [3:0] toggle_row;
  logic [6:0] toggle_check;
  logic [2:0] toggle_code;
  logic [6:0] toggle_qubit;
  logic       flip;
  logic       flip_z;
  logic       flip_carry;
  logic [6:0] flip_qubit;
  logic [6:0] flip_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle <= 1'b0;
      toggle_row <= 4'd0;
      toggle_check <= 7'd0;
      toggle_code <= 3'd0;
    end else begin
      toggle <= peel_step;
      toggle_row <= walk_row;
      toggle_check <= walk_check;
      toggle_code <= walk_code;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  match_edge_table u_toggle_table (
    .check       (toggle_check),
    .code        (toggle_code[1:0]),
    .exists      (),
    .qubit       (toggle_qubit),
    .other_valid (),
    .other_check (),
    .other_code  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (rst) begin
      flip <= 1'b0;
      flip_z <= 1'b0;
      flip_carry <= 1'b0;
      flip_qubit <= 7'd0;
      flip_check <= 7'd0;
    end else begin
      flip <= toggle && toggle_code < 3'd4 && toggle_row <= 4'd7 && toggle_row >= first_row;
      flip_z <= toggle_check < 7'd40;
      flip_carry <= toggle && ((toggle_code == 3'd5 && toggle_row == 4'd7) || (toggle_code == 3'd4 && toggle_row == 4'd8));
      flip_qubit <= toggle_qubit;
      flip_check <= toggle_check;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || take) begin
      x_flips <= '0;
      z_flips <= '0;
      next_carry <= '0;
    end else begin
      if (flip && flip_z) begin
        z_flips <= z_flips ^ (81'd1 << flip_qubit);
      end
      if (flip && !flip_z) begin
        x_flips <= x_flips ^ (81'd1 << flip_qubit);
      end
      if (flip_carry) begin
        next_carry <= next_carry ^ (80'd1 << flip_check);
      end
    end
  end

  // Emit the three beats from a register; the first output cycle loads the
  // header while the last toggle of the peel lands
  logic beat_open;

  assign beat_open = phase == PHASE_OUTPUT && !beat_valid && !toggle && !flip;

  always_ff @(posedge clk) begin
    if (rst || take) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
      beat_last <= 1'b0;
    end else if (beat_open && beat_index == 2'd0) begin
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
    beat_data <= '0;
    if (beat_open) begin
      beat_data[3:0] <= patch;
      beat_data[23:8] <= sequence_number;
      beat_data[39:24] <= first_round;
      beat_data[40] <= overrun;
      beat_data[41] <= dropped;
    end else if (beat_index == 2'd0) begin
      beat_data[80:0] <= x_flips;
    end else begin
      beat_data[80:0] <= z_flips;
    end
  end

  assign carry_write = beat_valid && beat_ready && beat_last;
  assign carry_patch = patch;
  assign carry_data = dropped ? 80'd0 : next_carry;
  assign window_overrun = overrun;
  assign window_dropped = dropped;

  assign idle = phase == PHASE_IDLE;
  assign weights_in_use = phase == PHASE_GROW;
  assign window_open = phase == PHASE_START || phase == PHASE_ERASE || phase == PHASE_GROW;

  // Count the operations at the bank and the table, for the step assertion
  logic [11:0] shadow_steps;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_steps <= 12'd0;
    end else if (take) begin
      shadow_steps <= {5'd0, take_defects};
    end else begin
      shadow_steps <= shadow_steps
                      + {11'd0, node_enable && !list_read}
                      + {11'd0, issue_check && check_bound}
                      + {11'd0, walk_write}
                      + {11'd0, peel_step}
                      + {11'd0, beat_valid && beat_ready};
    end
  end

  step_count_at_peel: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    (phase != PHASE_PEEL && phase_next == PHASE_PEEL) |=> steps == shadow_steps);

  member_found: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    (read_kind == READ_CHECK && !u_bound && !link_zero) |-> lookup_found);

  one_step_source: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(append && walk_write));

  // A write that follows a write to the same word keeps that word's other records
  logic         last_write;
  logic [7:0]   last_address;
  logic [127:0] last_data;
  logic [127:0] record_mask;

  always_ff @(posedge clk) begin
    last_write <= node_enable && node_write && !rst;
    last_address <= bank ? node_address1 : node_address0;
    last_data <= node_write_data;
  end

  logic [2:0] write_position;

  assign write_position = (read_kind == READ_MEMBER) ? v_linear[2:0] : union_write ? rv[2:0] : cur_linear[2:0];
  assign record_mask = ~(128'hffff << (16 * write_position));

  merged_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    (node_enable && node_write && last_write && last_address == (bank ? node_address1 : node_address0))
      |-> ((node_write_data & record_mask) == (last_data & record_mask)));

endmodule
