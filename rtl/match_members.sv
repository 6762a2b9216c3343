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
  input  logic         append_own,
  input  logic [6:0]   append_cluster,
  input  logic         append_active,
  input  logic         append_bound,
  input  logic [5:0]   append_settled,
  output logic [7:0]   count,
  output logic         full,

  // Settled edges of the judged member and of the far end, which is named by its record
  input  logic         settle_v,
  input  logic [6:0]   settle_v_index,
  input  logic [2:0]   settle_v_code,
  input  logic         settle_u,
  input  logic [7:0]   settle_u_record,
  input  logic [2:0]   settle_u_code,

  // Radius step of every active member
  input  logic         grow,

  // Relabel of two clusters, or of one joined to the boundary
  input  logic         relabel,
  input  logic [6:0]   relabel_first,
  input  logic [6:0]   relabel_second,
  input  logic         relabel_active,
  input  logic         relabel_bound,

  // Tree writes of a walk, two members a cycle
  input  logic         write_x,
  input  logic [6:0]   write_x_index,
  input  logic [1:0]   write_x_kind,
  input  logic [6:0]   write_x_parent,
  input  logic [2:0]   write_x_code,
  input  logic         write_y,
  input  logic [6:0]   write_y_index,
  input  logic [1:0]   write_y_kind,
  input  logic [6:0]   write_y_parent,
  input  logic [2:0]   write_y_code,

  // State of the judged member and of the far end
  input  logic [6:0]   v_index,
  output logic [6:0]   v_cluster,
  output logic [3:0]   v_radius,
  output logic         v_active,
  output logic         v_bound,
  input  logic [7:0]   far_record,
  output logic [6:0]   far_cluster,
  output logic [3:0]   far_radius,
  output logic         far_active,
  output logic         far_bound,

  // Tree lookups of the walks
  input  logic [6:0]   a_index,
  output logic [3:0]   a_row,
  output logic [6:0]   a_check,
  output logic [1:0]   a_kind,
  output logic [6:0]   a_parent,
  output logic [2:0]   a_code,
  input  logic [6:0]   b_index,
  output logic [3:0]   b_row,
  output logic [6:0]   b_check,
  output logic [1:0]   b_kind,
  output logic [6:0]   b_parent,
  output logic [2:0]   b_code,
  input  logic [6:0]   c_index,
  output logic [1:0]   c_kind,
  output logic [6:0]   c_parent,

  // Members still to visit in this iteration
  input  logic         visit_clear,
  input  logic         visit_restart,
  input  logic         visit_start,
  input  logic [6:0]   visit_index,
  input  logic         use_present,
  output logic         any_active,

  // Next two members to visit, registered
  output logic         first_found,
  output logic [6:0]   first_index,
  output logic [3:0]   first_row,
  output logic [6:0]   first_check,
  output logic [5:0]   first_settled,
  output logic         second_found,
  output logic [6:0]   second_index,
  output logic [3:0]   second_row,
  output logic [6:0]   second_check,
  output logic [5:0]   second_settled,

  // Next two defects with a tree edge, registered with their parents
  input  logic [6:0]   defects,
  input  logic         peel_after_valid,
  input  logic [6:0]   peel_after,
  output logic         next1_found,
  output logic [6:0]   next1_index,
  output logic [1:0]   next1_kind,
  output logic [6:0]   next1_parent,
  output logic         next2_found,
  output logic [6:0]   next2_index,
  output logic [1:0]   next2_kind,
  output logic [6:0]   next2_parent
);

  localparam logic [1:0] PARENT_NONE = 2'd1;

  typedef struct packed {
    logic [3:0] row;
    logic [6:0] check;
    logic [1:0] kind;
    logic [6:0] parent;
    logic [2:0] code;
    logic [6:0] cluster;
    logic [3:0] radius;
    logic [5:0] settled;
    logic       active;
    logic       bound;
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

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      present[i] = 8'(i) < count;
    end
  end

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

  // Find the relabelled members, whose active flag the candidates below see in the same cycle
  logic [127:0] relabel_hit;
  logic [127:0] active_soon;
  logic [6:0]   relabel_keep;

  assign relabel_keep = (relabel_first < relabel_second) ? relabel_first : relabel_second;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      relabel_hit[i] = relabel && present[i]
                       && (entries[i].cluster == relabel_first || entries[i].cluster == relabel_second);
      active_soon[i] = relabel_hit[i] ? relabel_active : active[i];
    end
  end

  // Write the entries, one gated bank each
  for (genvar i = 0; i < 128; i++) begin : gen_entry
    logic   block_hit;
    logic   append_hit;
    logic   grow_hit;
    logic   x_hit;
    logic   y_hit;
    logic   v_hit;
    logic   u_hit;
    logic   gated_clk;
    entry_t stored;
    entry_t next_entry;

    assign block_hit = block_write && block_index == 4'(i / 8) && 4'(i % 8) < block_count;
    assign append_hit = append && count[6:0] == 7'(i);
    assign grow_hit = grow && present[i] && stored.active && stored.radius != 4'd15;
    assign x_hit = write_x && write_x_index == 7'(i);
    assign y_hit = write_y && write_y_index == 7'(i);
    assign v_hit = settle_v && settle_v_index == 7'(i);
    assign u_hit = settle_u && settle_u_record == 8'(i + 1);

    always_comb begin
      next_entry = stored;
      if (block_hit) begin
        next_entry.row = block_nodes[11 * (i % 8) + 7 +: 4];
        next_entry.check = block_nodes[11 * (i % 8) +: 7];
        next_entry.kind = PARENT_NONE;
        next_entry.parent = 7'd0;
        next_entry.code = 3'd0;
        next_entry.cluster = 7'(i);
        next_entry.radius = 4'd0;
        next_entry.settled = missing_codes(block_nodes[11 * (i % 8) + 7 +: 4], block_four[i % 8]);
        next_entry.active = 1'b1;
        next_entry.bound = 1'b0;
      end
      if (append_hit) begin
        next_entry.row = append_row;
        next_entry.check = append_check;
        next_entry.kind = append_kind;
        next_entry.parent = append_parent;
        next_entry.code = append_code;
        next_entry.cluster = append_own ? 7'(i) : append_cluster;
        next_entry.radius = 4'd0;
        next_entry.settled = missing_codes(append_row, append_four) | append_settled;
        next_entry.active = append_active;
        next_entry.bound = append_bound;
      end
      if (grow_hit) begin
        next_entry.radius = stored.radius + 4'd1;
      end
      if (relabel_hit[i]) begin
        next_entry.cluster = relabel_keep;
        next_entry.active = relabel_active;
        next_entry.bound = relabel_bound;
      end
      if (x_hit) begin
        next_entry.kind = write_x_kind;
        next_entry.parent = write_x_parent;
        next_entry.code = write_x_code;
      end
      if (y_hit) begin
        next_entry.kind = write_y_kind;
        next_entry.parent = write_y_parent;
        next_entry.code = write_y_code;
      end
      if (v_hit) begin
        next_entry.settled[settle_v_code] = 1'b1;
      end
      if (u_hit) begin
        next_entry.settled[settle_u_code] = 1'b1;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (block_hit | append_hit | grow_hit | relabel_hit[i] | x_hit | y_hit | v_hit | u_hit),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= next_entry;
    end

    assign entries[i] = stored;
    assign active[i] = stored.active;
    assign all_settled[i] = &stored.settled;
    assign root[i] = stored.kind == PARENT_NONE;
  end

  assign any_active = |(active & present);

  // Read the judged member, and the far end by its record, which holds its index + 1
  assign v_cluster = entries[v_index].cluster;
  assign v_radius = entries[v_index].radius;
  assign v_active = entries[v_index].active;
  assign v_bound = entries[v_index].bound;

  always_comb begin
    far_cluster = 7'd0;
    far_radius = 4'd0;
    far_active = 1'b0;
    far_bound = 1'b0;
    for (int r = 1; r <= 128; r++) begin
      if (far_record == 8'(r)) begin
        far_cluster = entries[r - 1].cluster;
        far_radius = entries[r - 1].radius;
        far_active = entries[r - 1].active;
        far_bound = entries[r - 1].bound;
      end
    end
  end

  // Read the walk ports
  assign a_row = entries[a_index].row;
  assign a_check = entries[a_index].check;
  assign a_kind = entries[a_index].kind;
  assign a_parent = entries[a_index].parent;
  assign a_code = entries[a_index].code;
  assign b_row = entries[b_index].row;
  assign b_check = entries[b_index].check;
  assign b_kind = entries[b_index].kind;
  assign b_parent = entries[b_index].parent;
  assign b_code = entries[b_index].code;
  assign c_kind = entries[c_index].kind;
  assign c_parent = entries[c_index].parent;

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

  // Choose the next two members to visit, or the first of a new iteration in a radius step
  logic [127:0] eligible;
  logic [255:0] marks_visit;
  logic [255:0] marks_present;
  logic [127:0] first_onehot;
  logic [127:0] second_onehot;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      eligible[i] = active_soon[i] && !all_settled[i];
    end
    marks_visit = first_two(eligible & visit_mask);
    marks_present = first_two(eligible & present);
    first_onehot = use_present ? marks_present[127:0] : marks_visit[127:0];
    second_onehot = use_present ? '0 : marks_visit[255:128];
  end

  logic [6:0]  first_index_next;
  logic [10:0] first_node_next;
  logic [5:0]  first_settled_next;
  logic [6:0]  second_index_next;
  logic [10:0] second_node_next;
  logic [5:0]  second_settled_next;

  always_comb begin
    first_index_next = 7'd0;
    first_node_next = 11'd0;
    first_settled_next = 6'd0;
    second_index_next = 7'd0;
    second_node_next = 11'd0;
    second_settled_next = 6'd0;
    for (int i = 0; i < 128; i++) begin
      if (first_onehot[i]) begin
        first_index_next = first_index_next | 7'(i);
        first_node_next = first_node_next | {entries[i].row, entries[i].check};
        first_settled_next = first_settled_next | entries[i].settled;
      end
      if (second_onehot[i]) begin
        second_index_next = second_index_next | 7'(i);
        second_node_next = second_node_next | {entries[i].row, entries[i].check};
        second_settled_next = second_settled_next | entries[i].settled;
      end
    end
  end

  // Clear the candidates with the table, since those of the window before would otherwise stand for a cycle
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      first_found <= 1'b0;
      second_found <= 1'b0;
    end else begin
      first_found <= |first_onehot;
      second_found <= |second_onehot;
    end
    first_index <= first_index_next;
    {first_row, first_check} <= first_node_next;
    first_settled <= first_settled_next;
    second_index <= second_index_next;
    {second_row, second_check} <= second_node_next;
    second_settled <= second_settled_next;
  end

  // Find the next two defects whose trees have an edge to peel
  logic [127:0] peel_bits;
  logic [255:0] peel_marks;
  logic [6:0]   next1_next;
  logic [6:0]   next2_next;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      peel_bits[i] = i < 64 && 7'(i) < defects && !root[i] && (!peel_after_valid || 7'(i) > peel_after);
    end
    peel_marks = first_two(peel_bits);
    next1_next = 7'd0;
    next2_next = 7'd0;
    for (int i = 0; i < 64; i++) begin
      if (peel_marks[i]) begin
        next1_next = next1_next | 7'(i);
      end
      if (peel_marks[128 + i]) begin
        next2_next = next2_next | 7'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next1_found <= 1'b0;
      next2_found <= 1'b0;
    end else begin
      next1_found <= |peel_marks[127:0];
      next2_found <= |peel_marks[255:128];
    end
    next1_index <= next1_next;
    next1_kind <= entries[next1_next].kind;
    next1_parent <= entries[next1_next].parent;
    next2_index <= next2_next;
    next2_kind <= entries[next2_next].kind;
    next2_parent <= entries[next2_next].parent;
  end

endmodule
