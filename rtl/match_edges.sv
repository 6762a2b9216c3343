// Edge descriptions and erased edges

module match_edges (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Erased edge list
  input  logic         list_write,
  input  logic [1:0]   list_block,
  input  logic [111:0] list_entries,
  input  logic [4:0]   erase_index,
  output logic [3:0]   erase_row,
  output logic [6:0]   erase_check,
  output logic [2:0]   erase_code,

  // Edge of a node by its code
  input  logic [3:0]   node_row,
  input  logic [6:0]   node_check,
  input  logic [2:0]   code,
  output logic         far_bound,
  output logic [3:0]   far_row,
  output logic [6:0]   far_check,
  output logic [2:0]   far_code,
  output logic [7:0]   far_weight_index
);

  typedef struct packed {
    logic [3:0]  row;
    logic [6:0]  check;
    logic [2:0]  code;
  } list_entry_t;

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

  // Describe the edge: space codes through the check table, time codes to the rows around
  logic [6:0] space_qubit;
  logic       space_other_valid;
  logic [6:0] space_other_check;
  logic [1:0] space_other_code;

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

  always_comb begin
    far_bound = 1'b0;
    far_row = node_row;
    far_check = node_check;
    far_code = 3'd4;
    far_weight_index = 8'd162 + {1'b0, node_check};
    if (code == 3'd4) begin
      far_row = node_row - 4'd1;
      far_code = 3'd5;
    end else if (code == 3'd5) begin
      far_bound = node_row == 4'd15;
      far_row = node_row + 4'd1;
    end else begin
      far_bound = !space_other_valid;
      far_check = space_other_check;
      far_code = {1'b0, space_other_code};
      far_weight_index = {space_qubit, node_check >= 7'd40};
    end
  end

endmodule
