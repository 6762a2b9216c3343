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

  // Single append at the end of the table
  input  logic         append,
  input  logic [3:0]   append_row,
  input  logic [6:0]   append_check,
  input  logic [1:0]   append_parent_kind,
  input  logic [6:0]   append_parent_index,
  input  logic [2:0]   append_code,
  input  logic [2:0]   append_back,
  output logic [7:0]   count,
  output logic         full,

  // Member prefetch, and the first three members for a new iteration
  input  logic [6:0]   read_index,
  output logic [3:0]   read_row,
  output logic [6:0]   read_check,
  output logic [32:0]  first_nodes,

  // Tree walk
  input  logic [6:0]   walk_index,
  output logic [1:0]   walk_parent_kind,
  output logic [6:0]   walk_parent_index,
  output logic [2:0]   walk_code,
  output logic [2:0]   walk_back,
  output logic [3:0]   walk_row,
  output logic [6:0]   walk_check,
  output logic         walk_root,
  input  logic         walk_write,
  input  logic [1:0]   walk_write_parent_kind,
  input  logic [6:0]   walk_write_parent_index,
  input  logic [2:0]   walk_write_code,
  input  logic [2:0]   walk_write_back,

  // Node to index lookup
  input  logic [3:0]   lookup_row,
  input  logic [6:0]   lookup_check,
  output logic         lookup_found,
  output logic [6:0]   lookup_index,

  output logic [63:0]  defect_root
);

  localparam logic [1:0] PARENT_NONE = 2'd1;

  typedef struct packed {
    logic [3:0] row;
    logic [6:0] check;
    logic [1:0] parent_kind;
    logic [6:0] parent_index;
    logic [2:0] code;
    logic [2:0] back;
  } entry_t;

  entry_t       entries [128];
  logic [127:0] valid;
  logic [127:0] tree_root;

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

  // Write an appended entry in the cycle after the request, which arrives
  // late from the read data; the count moves at once
  logic         pending;
  logic [6:0]   pending_index;
  entry_t       pending_entry;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending <= 1'b0;
    end else begin
      pending <= append;
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      pending_index <= count[6:0];
      pending_entry <= '{row: append_row, check: append_check, parent_kind: append_parent_kind,
                         parent_index: append_parent_index, code: append_code, back: append_back};
    end
  end

  // Track the valid entries
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (block_write && block_index == 4'(i / 8) && 4'(i % 8) < block_count) begin
          valid[i] <= 1'b1;
        end
        if (pending && pending_index == 7'(i)) begin
          valid[i] <= 1'b1;
        end
      end
    end
  end

  // Write the entries, one gated bank each
  for (genvar i = 0; i < 128; i++) begin : gen_entry
    logic   block_hit;
    logic   append_hit;
    logic   walk_hit;
    logic   gated_clk;
    entry_t stored;
    entry_t next_entry;

    assign block_hit = block_write && block_index == 4'(i / 8);
    assign append_hit = pending && pending_index == 7'(i);
    assign walk_hit = walk_write && walk_index == 7'(i);

    always_comb begin
      next_entry = stored;
      if (block_hit) begin
        next_entry.row = block_nodes[11 * (i % 8) + 7 +: 4];
        next_entry.check = block_nodes[11 * (i % 8) +: 7];
        next_entry.parent_kind = PARENT_NONE;
        next_entry.parent_index = 7'd0;
        next_entry.code = 3'd0;
        next_entry.back = 3'd0;
      end
      if (append_hit) begin
        next_entry = pending_entry;
      end
      if (walk_hit) begin
        next_entry.parent_kind = walk_write_parent_kind;
        next_entry.parent_index = walk_write_parent_index;
        next_entry.code = walk_write_code;
        next_entry.back = walk_write_back;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (block_hit | append_hit | walk_hit),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= next_entry;
    end

    assign entries[i] = stored;
    assign tree_root[i] = stored.parent_kind == PARENT_NONE;
  end

  assign defect_root = tree_root[63:0];

  // Read the prefetch port and the first members, passing an entry still pending
  logic [10:0] pending_node;

  assign pending_node = {pending_entry.row, pending_entry.check};
  assign {read_row, read_check} = (pending && pending_index == read_index) ? pending_node
                                  : {entries[read_index].row, entries[read_index].check};

  for (genvar i = 0; i < 3; i++) begin : gen_first
    assign first_nodes[11 * i +: 11] = (pending && pending_index == 7'(i)) ? pending_node
                                       : {entries[i].row, entries[i].check};
  end

  // Read the walk port

  assign walk_parent_kind = entries[walk_index].parent_kind;
  assign walk_parent_index = entries[walk_index].parent_index;
  assign walk_code = entries[walk_index].code;
  assign walk_back = entries[walk_index].back;
  assign walk_row = entries[walk_index].row;
  assign walk_check = entries[walk_index].check;
  assign walk_root = tree_root[walk_index];

  // Hold the checks until the first reset, since a random start state can break them before it
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst === 1'b1);
    reset_seen = 1'b1;
  end

  walk_after_append: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    pending |-> (walk_index != pending_index || !walk_write));

  // Look up a node among the valid members
  logic [127:0] match;
  logic         found;
  logic [6:0]   found_index;

  always_comb begin
    found = 1'b0;
    found_index = 7'd0;
    for (int i = 0; i < 128; i++) begin
      match[i] = valid[i] && entries[i].row == lookup_row && entries[i].check == lookup_check;
      if (match[i]) begin
        found_index = found_index | 7'(i);
      end
    end
    if (pending && pending_entry.row == lookup_row && pending_entry.check == lookup_check) begin
      found_index = found_index | pending_index;
    end
    found = |match || (pending && pending_entry.row == lookup_row && pending_entry.check == lookup_check);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_found <= 1'b0;
      lookup_index <= 7'd0;
    end else begin
      lookup_found <= found;
      lookup_index <= found_index;
    end
  end

endmodule
