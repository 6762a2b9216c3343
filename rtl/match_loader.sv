// Window loader

module match_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Window to load
  input  logic         start,
  input  logic [3:0]   start_patch,
  input  logic [15:0]  start_round,
  input  logic [4:0]   start_slot,
  input  logic [79:0]  carry,
  output logic         busy,
  output logic         done,
  output logic [6:0]   done_defects,
  output logic [5:0]   done_edges,
  output logic         done_overrun,
  output logic         done_dropped,

  // Closes that can overwrite the oldest slot
  input  logic         close_valid,
  input  logic [3:0]   close_patch,
  input  logic [15:0]  close_round,

  // History reads
  output logic         hist_read_request,
  output logic [7:0]   hist_read_address,
  input  logic         hist_read_grant,
  input  logic         hist_read_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] hist_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Idle node bank
  output logic         node_enable,
  output logic         node_write,
  output logic [7:0]   node_address,
  output logic [127:0] node_write_data
);

  localparam logic [7:0] DEFECT_LIST_WORD = 8'd160;
  localparam logic [7:0] EDGE_LIST_WORD = 8'd168;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_WAIT,
    LOAD_DEFECTS,
    LOAD_EDGES,
    LOAD_FLUSH,
    LOAD_DONE
  } load_t;

  load_t state;

  // Request the 17 history words in round order
  logic [7:2] patch_base_high;
  logic [7:0] patch_base;
  logic [4:0] request_slot;
  logic [4:0] requests;
  logic       outstanding;
  logic       buffer_full;
  logic       take_word;

  assign hist_read_request = busy && requests != 5'd17 && !outstanding && !buffer_full;

  logic [4:0] first_slot;

  assign first_slot = (start_slot >= 5'd16) ? start_slot - 5'd16 : start_slot + 5'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_base_high <= 6'd0;
      request_slot <= 5'd0;
      hist_read_address <= 8'd0;
      requests <= 5'd0;
      outstanding <= 1'b0;
    end else if (start) begin
      patch_base_high <= 6'({start_patch, 2'd0} + {2'd0, start_patch} + {4'd0, start_patch[3:2]});
      request_slot <= first_slot;
      hist_read_address <= {start_patch, 4'd0} + {2'd0, start_patch, 2'd0} + {4'd0, start_patch} + {3'd0, first_slot};
      requests <= 5'd0;
      outstanding <= 1'b0;
    end else begin
      if (hist_read_request && hist_read_grant) begin
        requests <= requests + 5'd1;
        request_slot <= (request_slot == 5'd20) ? 5'd0 : request_slot + 5'd1;
        hist_read_address <= (request_slot == 5'd20) ? patch_base : hist_read_address + 8'd1;
        outstanding <= 1'b1;
      end else if (hist_read_valid && outstanding) begin
        outstanding <= 1'b0;
      end
    end
  end

  // Drop the window if round R + 5 overwrites slot R - 16 before its read is granted
  logic [3:0]  patch;
  logic [15:0] overwrite_round;
  logic        lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      patch <= 4'd0;
      overwrite_round <= 16'd0;
      lost <= 1'b0;
    end else if (start) begin
      patch <= start_patch;
      overwrite_round <= start_round + 16'd5;
      lost <= 1'b0;
    end else if (busy && requests == 5'd0 && close_valid && close_patch == patch && close_round == overwrite_round) begin
      lost <= 1'b1;
    end
  end

  assign done_dropped = lost;

  // Take the patch base's low bits from the patch, since 21 p and p end in the same two bits
  assign patch_base = {patch_base_high, patch[1:0]};

  // Hold one returned word until the rows take it
  logic [240:0] buffer_n;
  logic [240:0] buffer;
  logic [4:0]   words_taken;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      buffer_full <= 1'b0;
    end else if (hist_read_valid && outstanding) begin
      buffer_full <= 1'b1;
    end else if (take_word) begin
      buffer_full <= 1'b0;
    end
  end

  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (hist_read_valid && outstanding),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_n <= ~hist_read_data[240:0];
  end

  assign buffer = ~buffer_n;

  // Work through a row: defects and node words, then erased edges
  logic [79:0]  previous_syndrome;
  logic [79:0]  defects_left;
  logic [80:0]  data_flags;
  logic [79:0]  ancilla_flags;
  logic [3:0]   row;
  logic [3:0]   node_word;
  logic [63:0]  slot_records;
  logic [79:0]  row_flags;
  logic [79:0]  previous_flags_n;
  logic         edge_second;
  logic [6:0]   defect_count;
  logic [5:0]   edge_count;
  logic         overrun;

  // Lists fill eight entries to a word
  logic [87:0]  defect_buffer;
  logic [111:0] edge_buffer;
  logic         defect_flush;
  logic         edge_flush;
  logic         final_step;

  // Find the lowest defect of the current node word
  logic [7:0]  word_defects;
  logic        defect_here;
  logic [2:0]  defect_position;

  assign word_defects = defects_left[7:0];

  assign defect_here = word_defects != 8'd0;

  always_comb begin
    defect_position = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (word_defects[i]) begin
        defect_position = 3'(i);
      end
    end
  end

  // Find the lowest flagged qubit, data qubits first
  logic        data_here;
  logic        ancilla_here;
  logic [6:0]  data_qubit;
  logic [6:0]  ancilla;

  assign data_here = data_flags != 81'd0;
  assign ancilla_here = ancilla_flags != 80'd0;

  // Encode in two levels, the group of eight and then the bit, so that the
  // search does not form a chain through 81 bits
  function automatic logic [6:0] lowest(logic [87:0] bits);
    logic [10:0] group_any;
    logic [3:0]  group;
    logic [7:0]  group_bits;
    logic [2:0]  position;
    for (int g = 0; g < 11; g++) begin
      group_any[g] = |bits[8 * g +: 8];
    end
    group = 4'd0;
    for (int g = 10; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    group_bits = 8'd0;
    for (int g = 0; g < 11; g++) begin
      if (group == 4'(g)) begin
        group_bits = bits[8 * g +: 8];
      end
    end
    position = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (group_bits[i]) begin
        position = 3'(i);
      end
    end
    return {group[3:0], position};
  endfunction

  assign data_qubit = lowest({7'd0, data_flags});
  assign ancilla = lowest({8'd0, ancilla_flags});

  logic [6:0] x_check;
  logic [1:0] x_code;
  logic [6:0] z_check;
  logic [1:0] z_code;

  match_qubit_table u_qubit_table (
    .qubit   (data_qubit),
    .x_check (x_check),
    .x_code  (x_code),
    .z_check (z_check),
    .z_code  (z_code)
  );

  // Name the next erased edge by a node and a code
  logic [13:0] edge_entry;
  logic        edge_last;

  always_comb begin
    if (data_here) begin
      if (!edge_second) begin
        edge_entry = {row, x_check, 1'b0, x_code};
      end else begin
        edge_entry = {row, z_check, 1'b0, z_code};
      end
      edge_last = edge_second;
    end else if (row != 4'd0 && !edge_second && previous_flags_n[ancilla]) begin
      edge_entry = {row, ancilla, 3'd4};
      edge_last = 1'b0;
    end else begin
      edge_entry = {row, ancilla, 3'd5};
      edge_last = 1'b1;
    end
  end

  // Choose the bank operation and the list step of this cycle
  logic list_defect;
  logic list_edge;
  logic write_node;
  logic write_defects;
  logic write_edges;

  always_comb begin
    write_defects = 1'b0;
    write_edges = 1'b0;
    list_defect = 1'b0;
    list_edge = 1'b0;
    write_node = 1'b0;
    take_word = 1'b0;
    if (defect_flush) begin
      write_defects = 1'b1;
    end else if (edge_flush) begin
      write_edges = 1'b1;
    end else if (state == LOAD_FLUSH) begin
      write_defects = !final_step && defect_count[2:0] != 3'd0;
      write_edges = final_step && edge_count[2:0] != 3'd0;
    end else begin
      case (state)
        LOAD_WAIT: begin
          take_word = buffer_full;
        end
        LOAD_DEFECTS: begin
          if (defect_here) begin
            list_defect = 1'b1;
          end else begin
            write_node = 1'b1;
          end
        end
        LOAD_EDGES: begin
          list_edge = data_here || ancilla_here;
          take_word = !list_edge && buffer_full && words_taken != 5'd17;
        end
        default: begin
        end
      endcase
    end
  end

  // Build a node word from its listed defects, each record holding the defect's member index + 1
  logic [7:0]   node_address_row;
  logic [127:0] node_words;

  assign node_address_row = {row, 3'd0} + {2'd0, row, 1'b0} + {4'd0, node_word};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      node_words[16 * i +: 16] = {8'd0, slot_records[8 * i +: 8]};
    end
  end

  always_comb begin
    node_enable = write_node || write_defects || write_edges;
    node_write = node_enable;
    node_address = node_address_row;
    node_write_data = node_words;
    if (write_defects) begin
      node_address = DEFECT_LIST_WORD + {4'd0, 4'(defect_count[6:3] - {3'd0, defect_count[2:0] == 3'd0})};
      node_write_data = '0;
      for (int i = 0; i < 8; i++) begin
        node_write_data[16 * i +: 11] = defect_buffer[11 * i +: 11];
      end
    end else if (write_edges) begin
      node_address = EDGE_LIST_WORD + {5'd0, 3'(edge_count[5:3] - {2'd0, edge_count[2:0] == 3'd0})};
      node_write_data = '0;
      for (int i = 0; i < 8; i++) begin
        node_write_data[16 * i +: 14] = edge_buffer[14 * i +: 14];
      end
    end
  end

  // Write the partial list words last, defects first
  always_ff @(posedge clk) begin
    if (rst || start) begin
      final_step <= 1'b0;
    end else if (state == LOAD_FLUSH && !defect_flush && !edge_flush) begin
      final_step <= 1'b1;
    end
  end

  // Step through the words and rows
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LOAD_IDLE;
      words_taken <= 5'd0;
      row <= 4'd0;
      node_word <= 4'd0;
    end else if (start) begin
      state <= LOAD_WAIT;
      words_taken <= 5'd0;
      row <= 4'd0;
      node_word <= 4'd0;
    end else begin
      case (state)
        LOAD_WAIT: begin
          if (take_word) begin
            words_taken <= words_taken + 5'd1;
            state <= (words_taken == 5'd0) ? LOAD_WAIT : LOAD_DEFECTS;
          end
        end
        LOAD_DEFECTS: begin
          if (write_node) begin
            if (node_word == 4'd9) begin
              node_word <= 4'd0;
              state <= LOAD_EDGES;
            end else begin
              node_word <= node_word + 4'd1;
            end
          end
        end
        LOAD_EDGES: begin
          if (!defect_flush && !edge_flush && !list_edge) begin
            if (words_taken == 5'd17) begin
              state <= LOAD_FLUSH;
            end else if (take_word) begin
              words_taken <= words_taken + 5'd1;
              row <= row + 4'd1;
              state <= LOAD_DEFECTS;
            end
          end
        end
        LOAD_FLUSH: begin
          if (!defect_flush && !edge_flush && final_step) begin
            state <= LOAD_DONE;
          end
        end
        LOAD_DONE: begin
          state <= LOAD_IDLE;
        end
        default: begin
          state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // Take a word: its defects against the previous round, and its flags
  logic word_clk;
  logic row_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take_word),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // List a time edge flagged at both ends once, under its lower row, so keep the previous row's flags,
  // inverted as the edge choice reads them
  always_ff @(posedge word_clk) begin
    previous_syndrome <= buffer[79:0];
    row_flags <= (words_taken == 5'd0) ? 80'd0 : buffer[240:161];
    previous_flags_n <= ~row_flags;
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (take_word || list_defect || list_edge || write_node),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (take_word) begin
      if (words_taken == 5'd1) begin
        defects_left <= buffer[79:0] ^ previous_syndrome ^ carry;
      end else begin
        defects_left <= buffer[79:0] ^ previous_syndrome;
      end
    end else if (list_defect) begin
      defects_left[{4'd0, defect_position}] <= 1'b0;
    end else if (write_node) begin
      defects_left <= {8'd0, defects_left[79:8]};
    end
  end

  always_ff @(posedge row_clk) begin
    if (take_word) begin
      data_flags <= (words_taken == 5'd0) ? 81'd0 : buffer[160:80];
      ancilla_flags <= (words_taken == 5'd0) ? 80'd0 : buffer[240:161];
      edge_second <= 1'b0;
    end else if (list_edge) begin
      edge_second <= !edge_last;
      if (edge_last) begin
        if (data_here) begin
          data_flags[data_qubit] <= 1'b0;
        end else begin
          ancilla_flags[ancilla] <= 1'b0;
        end
      end
    end
  end

  // List the defects up to 64 and mark the rest as left out
  always_ff @(posedge clk) begin
    if (rst || start) begin
      slot_records <= 64'd0;
      defect_count <= 7'd0;
      edge_count <= 6'd0;
      overrun <= 1'b0;
      defect_flush <= 1'b0;
      edge_flush <= 1'b0;
    end else begin
      if (list_defect) begin
        if (defect_count == 7'd64) begin
          overrun <= 1'b1;
        end else begin
          for (int i = 0; i < 8; i++) begin
            if (defect_position == 3'(i)) begin
              slot_records[8 * i +: 8] <= {1'b0, defect_count} + 8'd1;
            end
          end
          defect_count <= defect_count + 7'd1;
          defect_flush <= defect_count[2:0] == 3'd7;
        end
      end else if (write_node) begin
        slot_records <= 64'd0;
      end else if (write_defects) begin
        defect_flush <= 1'b0;
      end
      if (list_edge) begin
        if (edge_count == 6'd32) begin
          overrun <= 1'b1;
        end else begin
          edge_count <= edge_count + 6'd1;
          edge_flush <= edge_count[2:0] == 3'd7;
        end
      end else if (write_edges) begin
        edge_flush <= 1'b0;
      end
    end
  end

  // Fill the list words, one gated entry each
  for (genvar i = 0; i < 8; i++) begin : gen_list_entry
    logic        defect_clk;
    logic        edge_clk;
    logic [10:0] defect_entry;
    logic [13:0] edge_list_entry;

    clock_gate u_defect_gate (
      .clk         (clk),
      .enable      (list_defect && defect_count != 7'd64 && defect_count[2:0] == 3'(i)),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (defect_clk)
    );

    clock_gate u_edge_gate (
      .clk         (clk),
      .enable      (list_edge && edge_count != 6'd32 && edge_count[2:0] == 3'(i)),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (edge_clk)
    );

    always_ff @(posedge defect_clk) begin
      defect_entry <= {row, node_word, defect_position};
    end

    always_ff @(posedge edge_clk) begin
      edge_list_entry <= edge_entry;
    end

    assign defect_buffer[11 * i +: 11] = defect_entry;
    assign edge_buffer[14 * i +: 14] = edge_list_entry;
  end

  assign busy = state != LOAD_IDLE;
  assign done = state == LOAD_DONE;
  assign done_defects = defect_count;
  assign done_edges = edge_count;
  assign done_overrun = overrun;

endmodule
