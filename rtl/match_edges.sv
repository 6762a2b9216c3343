// Edge iterator and weights

module match_edges (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Weight cache of the window's patch
  input  logic         weight_load,
  input  logic [3:0]   weight_load_index,
  input  logic [63:0]  weight_load_data,

  // Erased edge list
  input  logic         list_write,
  input  logic [1:0]   list_block,
  input  logic [111:0] list_entries,
  input  logic [4:0]   erase_index,
  output logic [3:0]   erase_row,
  output logic [6:0]   erase_check,
  output logic [2:0]   erase_code,

  // Edges of one node
  input  logic         flush,
  input  logic         load,
  input  logic [3:0]   load_row,
  input  logic [6:0]   load_check,
  input  logic [5:0]   load_codes,
  input  logic         load_zero,
  input  logic         advance,

  // Next edge to check
  output logic         check_valid,
  output logic [2:0]   check_code,
  output logic         check_bound,
  output logic [3:0]   check_row,
  output logic [6:0]   check_check,
  output logic [10:0]  check_linear,
  output logic [2:0]   check_back,
  output logic [3:0]   check_weight
);

  typedef struct packed {
    logic [3:0]  row;
    logic [6:0]  check;
    logic [2:0]  code;
  } list_entry_t;

  // Fill the weight cache a word at a time
  logic [63:0] weight_words [16];

  for (genvar i = 0; i < 16; i++) begin : gen_weight
    logic        gated_clk;
    logic [63:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (weight_load && weight_load_index == 4'(i)),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= weight_load_data;
    end

    assign weight_words[i] = stored;
  end

  // Store the erased edges eight to a block
  list_entry_t list [32];

  for (genvar b = 0; b < 4; b++) begin : gen_block
    logic              gated_clk;
    list_entry_t [7:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (list_write && list_block == 2'(b)),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= list_entries;
    end

    for (genvar j = 0; j < 8; j++) begin : gen_entry
      assign list[8 * b + j] = stored[j];
    end
  end

  assign erase_row = list[erase_index].row;
  assign erase_check = list[erase_index].check;
  assign erase_code = list[erase_index].code;

  // Find which codes exist at the loaded node
  logic       load_four;
  logic [5:0] load_exists;

  /* verilator lint_off PINCONNECTEMPTY */
  match_edge_table u_degree_table (
    .check       (load_check),
    .code        (2'd2),
    .exists      (load_four),
    .qubit       (),
    .other_valid (),
    .other_check (),
    .other_code  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign load_exists = {1'b1, load_row != 4'd0, load_four, load_four, 2'b11};

  // Hold the node and its remaining codes
  logic       node_valid;
  logic [3:0] node_row;
  logic [6:0] node_check;
  logic [5:0] node_codes;
  logic       node_zero;
  logic       fill;
  logic [2:0] code;
  logic [5:0] code_onehot;

  assign fill = node_valid && (node_codes != 6'd0) && (!check_valid || advance);

  always_comb begin
    code = 3'd0;
    for (int k = 5; k >= 0; k--) begin
      if (node_codes[k]) begin
        code = 3'(k);
      end
    end
    code_onehot = 6'd1 << code;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      node_valid <= 1'b0;
      node_row <= 4'd0;
      node_check <= 7'd0;
      node_codes <= 6'd0;
      node_zero <= 1'b0;
    end else if (load) begin
      node_valid <= 1'b1;
      node_row <= load_row;
      node_check <= load_check;
      node_codes <= load_codes & load_exists;
      node_zero <= load_zero;
    end else if (fill) begin
      node_codes <= node_codes & ~code_onehot;
    end
  end

  // Describe the edge of the lowest remaining code
  logic [6:0]  space_qubit;
  logic        space_other_valid;
  logic [6:0]  space_other_check;
  logic [1:0]  space_other_code;

  /* verilator lint_off PINCONNECTEMPTY */
  match_edge_table u_edge_table (
    .check       (node_check),
    .code        (code[1:0]),
    .exists      (),
    .qubit       (space_qubit),
    .other_valid (space_other_valid),
    .other_check (space_other_check),
    .other_code  (space_other_code)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        next_bound;
  logic [3:0]  next_row;
  logic [6:0]  next_check;
  logic [2:0]  next_back;
  logic [7:0]  next_weight_index;
  logic        z_type;

  assign z_type = node_check >= 7'd40;

  always_comb begin
    next_bound = 1'b0;
    next_row = node_row;
    next_check = node_check;
    next_back = 3'd4;
    next_weight_index = 8'd162 + {1'b0, node_check};
    if (code == 3'd4) begin
      next_row = node_row - 4'd1;
      next_back = 3'd5;
    end else if (code == 3'd5) begin
      next_bound = node_row == 4'd15;
      next_row = node_row + 4'd1;
    end else begin
      next_bound = !space_other_valid;
      next_check = space_other_check;
      next_back = {1'b0, space_other_code};
      next_weight_index = {space_qubit, z_type};
    end
  end

  // Register the next edge
  logic [7:0]  check_weight_index;
  logic        check_zero;

  always_ff @(posedge clk) begin
    if (rst || flush || load) begin
      check_valid <= 1'b0;
    end else if (fill) begin
      check_valid <= 1'b1;
    end else if (advance) begin
      check_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      check_code <= code;
      check_bound <= next_bound;
      check_row <= next_row;
      check_check <= next_check;
      check_linear <= {next_row, 6'd0} + {2'd0, next_row, 4'd0} + {4'd0, next_check};
      check_back <= next_back;
      check_weight_index <= next_weight_index;
      check_zero <= node_zero;
    end
  end

  // Look up the weight of the registered edge; the erasure phase checks with weight 0
  assign check_weight = check_zero ? 4'd0 : weight_words[check_weight_index[7:4]][4 * check_weight_index[3:0] +: 4];

endmodule
