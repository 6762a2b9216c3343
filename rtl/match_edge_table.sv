// Check edge table

module match_edge_table (
  input  logic [6:0] check,
  input  logic [1:0] code,
  output logic       exists,
  output logic [6:0] qubit,
  output logic       other_valid,
  output logic [6:0] other_check,
  output logic [1:0] other_code
);

  typedef struct packed {
    logic       exists;
    logic [6:0] qubit;
    logic       other_valid;
    logic [6:0] other_check;
    logic [1:0] other_code;
  } entry_t;

  // Tell whether plaquette (a, b) is one of the 80 checks
  function automatic logic is_check(int a, int b);
    logic x_type;
    x_type = ((a + b) % 2 == 0);
    if (a >= 0 && a <= 7 && b >= 0 && b <= 7) begin
      return 1'b1;
    end
    if (x_type && a == -1 && b >= 0 && b <= 7 && b % 2 == 1) begin
      return 1'b1;
    end
    if (x_type && a == 8 && b >= 0 && b <= 7 && b % 2 == 0) begin
      return 1'b1;
    end
    if (!x_type && b == -1 && a >= 0 && a <= 7 && a % 2 == 0) begin
      return 1'b1;
    end
    if (!x_type && b == 8 && a >= 0 && a <= 7 && a % 2 == 1) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Number the checks, X first, each type by row and then column
  function automatic int check_index(int a, int b);
    int count;
    count = 0;
    for (int pass = 1; pass >= 0; pass--) begin
      for (int i = -1; i <= 8; i++) begin
        for (int j = -1; j <= 8; j++) begin
          if (is_check(i, j) && ((((i + j) % 2 == 0) ? 1 : 0) == pass)) begin
            if (i == a && j == b) begin
              return count;
            end
            count++;
          end
        end
      end
    end
    return -1;
  endfunction

  // Give the space code of a plaquette corner, counting only data qubits
  function automatic int corner_code(int a, int b, int corner);
    int code_count;
    code_count = 0;
    for (int k = 0; k < 4; k++) begin
      int i;
      int j;
      i = a + k / 2;
      j = b + k % 2;
      if (i >= 0 && i <= 8 && j >= 0 && j <= 8) begin
        if (k == corner) begin
          return code_count;
        end
        code_count++;
      end
    end
    return -1;
  endfunction

  // Build the table; the diagonal neighbour across a corner is the other check
  function automatic entry_t [511:0] build_table();
    entry_t [511:0] table_out;
    for (int n = 0; n < 512; n++) begin
      table_out[n] = '0;
    end
    for (int a = -1; a <= 8; a++) begin
      for (int b = -1; b <= 8; b++) begin
        if (is_check(a, b)) begin
          int c;
          c = check_index(a, b);
          for (int corner = 0; corner < 4; corner++) begin
            int i;
            int j;
            int k;
            int other_a;
            int other_b;
            i = a + corner / 2;
            j = b + corner % 2;
            k = corner_code(a, b, corner);
            if (k >= 0) begin
              other_a = (corner / 2 == 0) ? a - 1 : a + 1;
              other_b = (corner % 2 == 0) ? b - 1 : b + 1;
              table_out[4 * c + k].exists = 1'b1;
              table_out[4 * c + k].qubit = 7'(9 * i + j);
              if (is_check(other_a, other_b)) begin
                table_out[4 * c + k].other_valid = 1'b1;
                table_out[4 * c + k].other_check = 7'(check_index(other_a, other_b));
                table_out[4 * c + k].other_code = 2'(corner_code(other_a, other_b, 3 - corner));
              end
            end
          end
        end
      end
    end
    return table_out;
  endfunction

  localparam entry_t [511:0] TABLE = build_table();

  entry_t entry;

  assign entry = TABLE[{check, code}];

  assign exists = entry.exists;
  assign qubit = entry.qubit;
  assign other_valid = entry.other_valid;
  assign other_check = entry.other_check;
  assign other_code = entry.other_code;

endmodule
