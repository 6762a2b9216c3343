// Member table

module match_members (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         clear,

  // Defect blocks from the list words
  input  logic         block_write,
  input  logic [3:0]   block_index,
  input  logic [3:0]   block_count,
  input  logic [87:0]  block_nodes,

  // Append at the end of the table
  input  logic         append,
  input  logic [3:0]   append_row,
  input  logic [6:0]   append_check,
  input  logic [1:0]   append_kind,
  input  logic [6:0]   append_parent,
  input  logic [2:0]   append_code,
  input  logic [6:0]   append_grandparent,
  input  logic [1:0]   append_parent_kind,
  input  logic         append_own,
  input  logic [6:0]   append_cluster,
  input  logic         append_active,
  input  logic         append_bound,
  input  logic [5:0]   append_settled,
  output logic [7:0]   count,
  output logic         full,

  // Settled edges of the judged member and of the far end
  input  logic         settle_v,
  input  logic [2:0]   settle_v_code,
  input  logic         settle_u,
  input  logic [2:0]   settle_u_code,

  // Radius step of every active member
  input  logic         grow,

  // Relabel of two clusters, or of one joined to the boundary: the members are found at the judgement and
  // relabelled in the walk's first cycle
  input  logic         relabel_find,
  input  logic [6:0]   relabel_first,
  input  logic [6:0]   relabel_second,
  input  logic         relabel_second_used,
  input  logic         relabel_find_active,
  input  logic         relabel,
  input  logic         relabel_active,
  input  logic         relabel_bound,

  // Tree writes of a walk, two members a cycle, and the grandparents of their children
  input  logic         write_x,
  input  logic [6:0]   write_x_index,
  input  logic [1:0]   write_x_kind,
  input  logic [6:0]   write_x_parent,
  input  logic [2:0]   write_x_code,
  input  logic [6:0]   write_x_grandparent,
  input  logic [1:0]   write_x_parent_kind,
  input  logic         write_y,
  input  logic [6:0]   write_y_index,
  input  logic [2:0]   write_y_code,
  input  logic [127:0] write_x_select,
  input  logic [127:0] write_y_select,

  // State of the judged member and of the far end, each selected by a one-hot vector
  input  logic [127:0] v_select,
  output logic [6:0]   v_cluster,
  output logic [3:0]   v_radius,
  output logic         v_active,
  output logic         v_bound,
  output logic [1:0]   v_kind,
  output logic [6:0]   v_parent,
  input  logic [127:0] far_select,
  output logic [6:0]   far_cluster,
  output logic [3:0]   far_radius,
  output logic         far_active,
  output logic         far_bound,
  output logic [1:0]   far_kind,
  output logic [6:0]   far_parent,

  // Tree lookups of the walks, one-hot, so that two can follow each other in a cycle
  input  logic [127:0] a_select,
  output logic [3:0]   a_row,
  output logic [6:0]   a_check,
  output logic [1:0]   a_kind,
  output logic [2:0]   a_code,
  input  logic [127:0] b_select,
  output logic [3:0]   b_row,
  output logic [6:0]   b_check,
  output logic [1:0]   b_kind,
  output logic [6:0]   b_parent,
  output logic [2:0]   b_code,
  output logic [6:0]   b_grandparent,
  output logic [1:0]   b_parent_kind,

  // Members still to visit in this iteration
  input  logic         visit_clear,
  input  logic         visit_restart,
  input  logic         visit_start,
  input  logic [6:0]   visit_index,
  output logic         any_active,

  // Next two members to visit, registered; the first falls back to the first of a new iteration when no member
  // is left in this one
  output logic         first_found,
  output logic         first_from_present,
  output logic [6:0]   first_index,
  output logic [3:0]   first_row,
  output logic [6:0]   first_check,
  output logic [27:0]  first_table_check,
  output logic [5:0]   first_settled,
  output logic         second_found,
  output logic [6:0]   second_index,
  output logic [3:0]   second_row,
  output logic [6:0]   second_check,
  output logic [27:0]  second_table_check,
  output logic [5:0]   second_settled,

  // Next defect with a tree edge to peel, registered with its parent
  input  logic [6:0]   defects,
  input  logic [63:0]  peel_taken,
  output logic         next_found,
  output logic [63:0]  next_select,
  output logic [1:0]   next_kind,
  output logic [6:0]   next_parent
);

  localparam logic [1:0] PARENT_MEMBER = 2'd0;
  localparam logic [1:0] PARENT_NONE = 2'd1;

  typedef struct packed {
    logic [3:0] row;
    logic [6:0] check;
    logic [1:0] kind;
    logic [6:0] parent;
    logic [2:0] code;
    logic [6:0] grandparent;
    logic [1:0] parent_kind;
    logic [6:0] cluster;
    logic       active;
    logic       bound;
    logic [3:0] radius;
    logic [5:0] settled;
  } entry_t;

  entry_t       entries [128];
  logic [127:0] present;
  logic [127:0] active;
  logic [127:0] all_settled;
  logic [127:0] root;

  // Count the members
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= 8'd0;
    end else if (block_write) begin
      count <= {1'b0, block_index, 3'd0} + {4'd0, block_count};
    end else if (append) begin
      count <= count + 8'd1;
    end
  end

  assign full = count[7];

  // Find the codes that each node lacks: codes 2 and 3 at a check of two qubits, code 4 in row 0
  logic [7:0] block_four;
  logic       append_four;

  for (genvar j = 0; j < 8; j++) begin : gen_block_degree
    /* verilator lint_off PINCONNECTEMPTY */
    match_edge_table u_degree_table (
      .check       (block_nodes[11 * j +: 7]),
      .code        (2'd2),
      .exists      (block_four[j]),
      .qubit       (),
      .other_valid (),
      .other_check (),
      .other_code  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  /* verilator lint_off PINCONNECTEMPTY */
  match_edge_table u_append_degree_table (
    .check       (append_check),
    .code        (2'd2),
    .exists      (append_four),
    .qubit       (),
    .other_valid (),
    .other_check (),
    .other_code  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  function automatic logic [5:0] missing_codes(logic [3:0] row, logic four);
    return {1'b0, row == 4'd0, !four, !four, 2'b00};
  endfunction

  // Find the members of the two clusters at the judgement and register them, so that the relabel starts from
  // registers
  logic [127:0] relabel_match;
  logic [127:0] relabel_members;
  logic [127:0] relabel_hit;
  logic [6:0]   relabel_keep;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      relabel_match[i] = present[i] && (entries[i].cluster == relabel_first
                                        || (relabel_second_used && entries[i].cluster == relabel_second));
      relabel_hit[i] = relabel && relabel_members[i];
    end
  end

  always_ff @(posedge clk) begin
    if (relabel_find) begin
      relabel_keep <= (relabel_second_used && relabel_second < relabel_first) ? relabel_second : relabel_first;
      relabel_members <= relabel_match;
    end
  end

  // Keep every member's active flag as it stands after the relabel in flight, for the candidates
  // A relabel found in one cycle is made in the next, and the candidates chosen then must already see it. No
  // append meets a join, so the other members' flags are those that the entries will take. A member's flag
  // is right from its fill on, and no member is a candidate before it, so the flags take no reset.
  logic [127:0] active_next;
  logic [127:0] active_soon;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      active_soon[i] <= (relabel_find && relabel_match[i]) ? relabel_find_active : active_next[i];
    end
  end

  // Drive the write buses: one per slot of eight for the block writes and appends, one for the walk's x and
  // one for its y
  logic [127:0] count_select;
  logic [10:0]  slot_node [8];
  logic [8:0]   slot_cluster [8];
  logic [5:0]   slot_settled [8];
  logic [11:0]  x_tree;
  logic [8:0]   x_grand;
  logic [11:0]  y_tree;
  logic [8:0]   y_grand;
  logic [8:0]   y_child_grand;
  logic [5:0]   v_mask;
  logic [5:0]   u_mask;
  logic [7:0]   block_slots;
  logic [15:0]  block_group;

  assign count_select = 128'd1 << count[6:0];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      block_slots[j] = 4'(j) < block_count;
      if (block_write) begin
        slot_node[j] = block_nodes[11 * j +: 11];
        slot_cluster[j] = {block_index, 3'(j), 1'b1, 1'b0};
        slot_settled[j] = missing_codes(block_nodes[11 * j + 7 +: 4], block_four[j]);
      end else begin
        slot_node[j] = {append_row, append_check};
        slot_cluster[j] = {append_own ? count[6:0] : append_cluster, append_active, append_bound};
        slot_settled[j] = missing_codes(append_row, append_four) | append_settled;
      end
    end
    for (int g = 0; g < 16; g++) begin
      block_group[g] = block_write && block_index == 4'(g);
    end
    if (write_x) begin
      x_tree = {write_x_kind, write_x_parent, write_x_code};
      x_grand = {write_x_grandparent, write_x_parent_kind};
    end else if (block_write) begin
      x_tree = {PARENT_NONE, 7'd0, 3'd0};
      x_grand = {7'd0, PARENT_NONE};
    end else begin
      x_tree = {append_kind, append_parent, append_code};
      x_grand = {append_grandparent, append_parent_kind};
    end
    y_tree = {PARENT_MEMBER, write_x_index, write_y_code};
    y_grand = {write_x_parent, write_x_kind};
    y_child_grand = {write_x_index, PARENT_MEMBER};
    v_mask = 6'(1) << settle_v_code;
    u_mask = 6'(1) << settle_u_code;
  end

  // Keep the members present as a register beside the count
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      present <= '0;
    end else if (block_write) begin
      for (int i = 0; i < 128; i++) begin
        present[i] <= 4'(i / 8) < block_index || (4'(i / 8) == block_index && block_slots[i % 8]);
      end
    end else if (append) begin
      present <= present | count_select;
    end
  end

  // Write the entries, with a gated bank for each group of fields that is written together
  for (genvar i = 0; i < 128; i++) begin : gen_entry
    logic   block_hit;
    logic   fill_hit;
    logic   grow_hit;
    logic   x_hit;
    logic   y_hit;
    logic   x_child;
    logic   y_child;
    logic   v_hit;
    logic   u_hit;
    logic   node_clk;
    logic   tree_clk;
    logic   grand_clk;
    logic   cluster_clk;
    logic   radius_clk;
    logic   settled_clk;
    logic [10:0] node;
    logic [11:0] tree;
    logic [8:0]  grand;
    logic [8:0]  cluster;
    logic [3:0]  radius;
    logic [5:0]  settled;
    logic        closed;
    logic [5:0]  settled_next;
    entry_t stored;

    assign stored = {node, tree, grand, cluster, radius, settled};

    assign block_hit = block_group[i / 8] && block_slots[i % 8];
    assign fill_hit = block_hit || (append && count_select[i]);
    assign grow_hit = grow && present[i] && stored.active && stored.radius != 4'd15;
    assign x_hit = write_x && write_x_select[i];
    assign y_hit = write_y && write_y_select[i];
    // Match children by their parent kind too, since a root keeps a stale parent index
    assign x_child = write_x && stored.kind == PARENT_MEMBER && stored.parent == write_x_index;
    assign y_child = write_y && stored.kind == PARENT_MEMBER && stored.parent == write_y_index;
    assign v_hit = settle_v && v_select[i];
    assign u_hit = settle_u && far_select[i];

    clock_gate u_node_gate (
      .clk         (clk),
      .enable      (fill_hit),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      node <= slot_node[i % 8];
    end

    clock_gate u_tree_gate (
      .clk         (clk),
      .enable      (fill_hit || x_hit || y_hit),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (tree_clk)
    );

    always_ff @(posedge tree_clk) begin
      tree <= y_hit ? y_tree : x_tree;
    end

    // A child of a member whose parent changes gets a new grandparent and parent kind
    clock_gate u_grand_gate (
      .clk         (clk),
      .enable      (fill_hit || x_hit || y_hit || x_child || y_child),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (grand_clk)
    );

    always_ff @(posedge grand_clk) begin
      if (fill_hit || x_hit) begin
        grand <= x_grand;
      end else if (y_child && !y_hit) begin
        grand <= y_child_grand;
      end else begin
        grand <= y_grand;
      end
    end

    clock_gate u_cluster_gate (
      .clk         (clk),
      .enable      (fill_hit || relabel_hit[i]),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (cluster_clk)
    );

    always_ff @(posedge cluster_clk) begin
      if (relabel_hit[i]) begin
        cluster <= {relabel_keep, relabel_active, relabel_bound};
      end else begin
        cluster <= slot_cluster[i % 8];
      end
    end

    clock_gate u_radius_gate (
      .clk         (clk),
      .enable      (fill_hit || grow_hit),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (radius_clk)
    );

    always_ff @(posedge radius_clk) begin
      radius <= grow_hit ? radius + 4'd1 : 4'd0;
    end

    clock_gate u_settled_gate (
      .clk         (clk),
      .enable      (fill_hit || v_hit || u_hit),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (settled_clk)
    );

    // Keep the all-settled flag beside the bits, so that the candidates start from a register
    assign settled_next = fill_hit ? slot_settled[i % 8] : settled | (v_hit ? v_mask : 6'd0) | (u_hit ? u_mask : 6'd0);

    always_ff @(posedge settled_clk) begin
      settled <= settled_next;
      closed <= &settled_next;
    end

    assign entries[i] = stored;
    assign active[i] = stored.active;
    assign active_next[i] = relabel_hit[i] ? relabel_active : fill_hit ? slot_cluster[i % 8][1] : stored.active;
    assign all_settled[i] = closed;
    assign root[i] = stored.kind == PARENT_NONE;
  end

  assign any_active = |(active & present);

  // Read the ports as AND-OR trees over their one-hot selects
  function automatic entry_t select_entry(logic [127:0] select);
    entry_t result;
    result = '0;
    for (int i = 0; i < 128; i++) begin
      result = result | (entries[i] & {$bits(entry_t){select[i]}});
    end
    return result;
  endfunction

  entry_t v_entry;
  entry_t far_entry;
  entry_t a_entry;
  entry_t b_entry;

  assign v_entry = select_entry(v_select);
  assign far_entry = select_entry(far_select);
  assign a_entry = select_entry(a_select);
  assign b_entry = select_entry(b_select);

  assign v_cluster = v_entry.cluster;
  assign v_radius = v_entry.radius;
  assign v_active = v_entry.active;
  assign v_bound = v_entry.bound;
  assign v_kind = v_entry.kind;
  assign v_parent = v_entry.parent;
  assign far_cluster = far_entry.cluster;
  assign far_radius = far_entry.radius;
  assign far_active = far_entry.active;
  assign far_bound = far_entry.bound;
  assign far_kind = far_entry.kind;
  assign far_parent = far_entry.parent;
  assign a_row = a_entry.row;
  assign a_check = a_entry.check;
  assign a_kind = a_entry.kind;
  assign a_code = a_entry.code;
  assign b_row = b_entry.row;
  assign b_check = b_entry.check;
  assign b_kind = b_entry.kind;
  assign b_parent = b_entry.parent;
  assign b_code = b_entry.code;
  assign b_grandparent = b_entry.grandparent;
  assign b_parent_kind = b_entry.parent_kind;

  // Keep the members still to visit in this iteration: above the last one visited and present at its start
  logic [127:0] visit_mask;
  logic [127:0] above_visit;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      above_visit[i] = 7'(i) > visit_index;
    end
  end

  logic visit_clk;

  clock_gate u_visit_gate (
    .clk         (clk),
    .enable      (visit_clear || visit_restart || visit_start),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    if (rst || visit_clear) begin
      visit_mask <= '0;
    end else if (visit_restart) begin
      visit_mask <= present;
    end else begin
      visit_mask <= visit_mask & above_visit;
    end
  end

  // Mark the first and second set bits of a vector with a parallel prefix of "one or more" and "two or more"
  function automatic logic [255:0] first_two(logic [127:0] bits);
    logic [127:0] any_level;
    logic [127:0] multi_level;
    logic [127:0] any_next;
    logic [127:0] multi_next;
    logic [127:0] first_bits;
    logic [127:0] second_bits;
    any_level = bits;
    multi_level = '0;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < 128; i++) begin
        if (i >= (1 << level)) begin
          any_next[i] = any_level[i] | any_level[i - (1 << level)];
          multi_next[i] = multi_level[i] | multi_level[i - (1 << level)]
                          | (any_level[i] & any_level[i - (1 << level)]);
        end else begin
          any_next[i] = any_level[i];
          multi_next[i] = multi_level[i];
        end
      end
      any_level = any_next;
      multi_level = multi_next;
    end
    first_bits[0] = bits[0];
    second_bits[0] = 1'b0;
    for (int i = 1; i < 128; i++) begin
      first_bits[i] = bits[i] & !any_level[i - 1];
      second_bits[i] = bits[i] & any_level[i - 1] & !multi_level[i - 1];
    end
    return {second_bits, first_bits};
  endfunction

  // Choose the next two members to visit by a tree of priority selects, so that the data follow the selects level
  // by level instead of a prefix and then a 128-way AND-OR
  typedef struct packed {
    logic [6:0]  index;
    logic [10:0] node;
    logic [5:0]  settled;
  } candidate_t;

  typedef struct packed {
    logic       any;
    logic       multi;
    candidate_t first;
    candidate_t second;
  } choice_t;

  function automatic choice_t choose_two(logic [127:0] bits, candidate_t [127:0] data);
    logic [127:0]       any_level;
    logic [127:0]       multi_level;
    candidate_t [127:0] first_level;
    candidate_t [127:0] second_level;
    logic               left_any;
    logic               left_multi;
    logic               right_any;
    logic               right_multi;
    candidate_t         left_first;
    candidate_t         left_second;
    candidate_t         right_first;
    candidate_t         right_second;
    choice_t            result;
    any_level = bits;
    multi_level = '0;
    first_level = data;
    second_level = '0;
    for (int level = 0; level < 7; level++) begin
      for (int j = 0; j < (64 >> level); j++) begin
        left_any = any_level[2 * j];
        left_multi = multi_level[2 * j];
        left_first = first_level[2 * j];
        left_second = second_level[2 * j];
        right_any = any_level[2 * j + 1];
        right_multi = multi_level[2 * j + 1];
        right_first = first_level[2 * j + 1];
        right_second = second_level[2 * j + 1];
        any_level[j] = left_any | right_any;
        multi_level[j] = left_multi | right_multi | (left_any & right_any);
        first_level[j] = left_any ? left_first : right_first;
        second_level[j] = left_multi ? left_second : left_any ? right_first : right_second;
      end
    end
    result.any = any_level[0];
    result.multi = multi_level[0];
    result.first = first_level[0];
    result.second = second_level[0];
    return result;
  endfunction

  // Take the members of this iteration first, else the first member of a new one for a radius step
  // The sequencer uses a fallback only after a radius step. When it makes one, no member is left in this
  // iteration, so the first of a new iteration is then exactly what the step would choose.
  logic [127:0]       eligible;
  candidate_t [127:0] leaves;
  choice_t            visit_choice;
  choice_t            present_choice;
  candidate_t         first_next;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      eligible[i] = active_soon[i] && !all_settled[i];
      leaves[i].index = 7'(i);
      leaves[i].node = {entries[i].row, entries[i].check};
      leaves[i].settled = entries[i].settled;
    end
    visit_choice = choose_two(eligible & visit_mask, leaves);
    present_choice = choose_two(eligible & present, leaves);
    first_next = visit_choice.any ? visit_choice.first : present_choice.first;
  end

  // Clear the candidates with the table, since those of the window before would otherwise stand for a cycle
  // Each candidate's check is registered once more for each of the sequencer's four edge tables, which would
  // otherwise load one register with all four. The copies are equal by design and split the load.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      first_found <= 1'b0;
      second_found <= 1'b0;
    end else begin
      first_found <= visit_choice.any || present_choice.any;
      second_found <= visit_choice.multi;
    end
    first_from_present <= !visit_choice.any;
    first_index <= first_next.index;
    {first_row, first_check} <= first_next.node;
    first_table_check <= {4{first_next.node[6:0]}};
    first_settled <= first_next.settled;
    second_index <= visit_choice.second.index;
    {second_row, second_check} <= visit_choice.second.node;
    second_table_check <= {4{visit_choice.second.node[6:0]}};
    second_settled <= visit_choice.second.settled;
  end

  // Find the next defect whose tree has an edge to peel, among those whose walk has not started
  logic [63:0]  peel_left;
  logic [127:0] peel_bits;
  logic [255:0] peel_marks;
  entry_t       next_entry;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      peel_left <= '1;
    end else begin
      peel_left <= peel_left & ~peel_taken;
    end
  end

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      peel_bits[i] = i < 64 && 7'(i) < defects && !root[i] && peel_left[i % 64] && !peel_taken[i % 64];
    end
    peel_marks = first_two(peel_bits);
  end

  assign next_entry = select_entry(peel_marks[127:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_found <= 1'b0;
    end else begin
      next_found <= |peel_marks[127:0];
    end
    next_select <= peel_marks[63:0];
    next_kind <= next_entry.kind;
    next_parent <= next_entry.parent;
  end

endmodule
