// Data qubit check table

module match_qubit_table (
  input  logic [6:0] qubit,
  output logic [6:0] x_check,
  output logic [1:0] x_code,
  output logic [6:0] z_check,
  output logic [1:0] z_code
);

  typedef struct packed {
    logic [6:0] x_check;
    logic [1:0] x_code;
    logic [6:0] z_check;
    logic [1:0] z_code;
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

  // Keep the lower-numbered check of each type on every data qubit
  function automatic entry_t [127:0] build_table();
    entry_t [127:0] table_out;
    logic [127:0] x_found;
    logic [127:0] z_found;
    table_out = '0;
    x_found = '0;
    z_found = '0;
    for (int a = -1; a <= 8; a++) begin
      for (int b = -1; b <= 8; b++) begin
        if (is_check(a, b)) begin
          int c;
          c = check_index(a, b);
          for (int corner = 0; corner < 4; corner++) begin
            int i;
            int j;
            int q;
            i = a + corner / 2;
            j = b + corner % 2;
            if (i >= 0 && i <= 8 && j >= 0 && j <= 8) begin
              q = 9 * i + j;
              if (c < 40 && (!x_found[q] || c < int'(table_out[q].x_check))) begin
                x_found[q] = 1'b1;
                table_out[q].x_check = 7'(c);
                table_out[q].x_code = 2'(corner_code(a, b, corner));
              end
              if (c >= 40 && (!z_found[q] || c < int'(table_out[q].z_check))) begin
                z_found[q] = 1'b1;
                table_out[q].z_check = 7'(c);
                table_out[q].z_code = 2'(corner_code(a, b, corner));
              end
            end
          end
        end
      end
    end
    return table_out;
  endfunction

  localparam entry_t [127:0] TABLE = build_table();

  entry_t entry;

  assign entry = TABLE[qubit];

  assign x_check = entry.x_check;
  assign x_code = entry.x_code;
  assign z_check = entry.z_check;
  assign z_code = entry.z_code;

endmodule
