// Window queue

module match_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Patch-round closes
  input  logic        close_valid,
  input  logic [3:0]  close_patch,
  input  logic [15:0] close_round,
  input  logic [4:0]  close_slot,
  input  logic [15:0] now,

  // Oldest window
  output logic        head_valid,
  output logic [3:0]  head_patch,
  output logic [15:0] head_round,
  output logic [4:0]  head_slot,
  output logic [15:0] head_time,
  output logic        head_expired,
  output logic [15:0] head_sequence,
  output logic        head_first,
  output logic        head_dropped,
  input  logic        pop,

  // Window refused by a full queue
  output logic        window_lost
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [3:0]  patch;
    logic [15:0] round;
    logic [4:0]  slot;
    logic [15:0] time_closed;
    logic [15:0] sequence_number;
    logic        first;
  } window_t;

  // Give each patch its window offset within eight rounds
  function automatic logic [2:0] offset(logic [3:0] patch);
    case (patch)
      4'd0, 4'd6: return 3'd0;
      4'd4: return 3'd1;
      4'd1, 4'd7: return 3'd2;
      4'd5: return 3'd3;
      4'd2, 4'd8: return 3'd4;
      4'd10: return 3'd5;
      4'd3, 4'd9: return 3'd6;
      default: return 3'd7;
    endcase
  endfunction

  logic                  push;
  logic [INDEX_BITS:0]   head;
  logic [INDEX_BITS:0]   tail;
  logic [INDEX_BITS:0]   fill;
  window_t               windows [DEPTH];
  logic [DEPTH-1:0]      occupied;
  logic [2:0]            age [DEPTH];
  logic [DEPTH-1:0]      dropped;
  logic [DEPTH-1:0]      expired;
  logic [DEPTH-1:0]      same_patch;

  logic window_closes;
  logic full;

  // Register the closes, which come from the far side of the history bank
  logic        closed;
  logic [3:0]  closed_patch;
  logic [15:0] closed_round;
  logic [4:0]  closed_slot;
  logic [15:0] closed_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= 1'b0;
      closed_patch <= 4'd0;
      closed_round <= 16'd0;
      closed_slot <= 5'd0;
      closed_time <= 16'd0;
    end else begin
      closed <= close_valid;
      closed_patch <= close_patch;
      closed_round <= close_round;
      closed_slot <= close_slot;
      closed_time <= now;
    end
  end

  // Track each patch's windows
  logic [11:0] patch_ready;
  logic [11:0] patch_opened;
  logic [15:0] patch_sequence [12];

  for (genvar p = 0; p < 12; p++) begin : gen_patch
    logic        closes_here;
    logic        window_here;
    logic        gated_clk;
    logic [15:0] sequence_number;

    assign closes_here = closed && closed_patch == 4'(p);
    assign window_here = window_closes && closed_patch == 4'(p);

    // Open windows once the patch has closed rounds 0 to 7, so that the round number may wrap
    always_ff @(posedge clk) begin
      if (rst) begin
        patch_ready[p] <= 1'b0;
        patch_opened[p] <= 1'b0;
      end else begin
        if (closes_here && closed_round[2:0] == 3'd7) begin
          patch_ready[p] <= 1'b1;
        end
        if (window_here) begin
          patch_opened[p] <= 1'b1;
        end
      end
    end

    // Count every window, lost ones included
    clock_gate u_gate (
      .clk         (clk),
      .enable      (window_here),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        sequence_number <= 16'd0;
      end else begin
        sequence_number <= sequence_number + 16'd1;
      end
    end

    assign patch_sequence[p] = sequence_number;
  end

  // Select the closing patch's state
  logic        closed_ready;
  logic        closed_opened;
  logic [15:0] closed_sequence;

  always_comb begin
    closed_ready = 1'b0;
    closed_opened = 1'b0;
    closed_sequence = 16'd0;
    for (int p = 0; p < 12; p++) begin
      if (closed_patch == 4'(p)) begin
        closed_ready = patch_ready[p];
        closed_opened = patch_opened[p];
        closed_sequence = patch_sequence[p];
      end
    end
  end

  // Lose a window that finds every entry taken
  // Its patch's previous window is then still queued and dropped, or was lost too, because the other patches close
  // only 11 windows in eight rounds. The patch's carry bits are therefore cleared before its next window loads.
  assign window_closes = closed && closed_ready && closed_round[2:0] == offset(closed_patch);
  assign fill = tail - head;
  assign full = fill == (INDEX_BITS + 1)'(DEPTH);
  assign push = window_closes && !full;
  assign window_lost = window_closes && full;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop && head_valid) begin
        head <= head + 1'b1;
      end
    end
  end

  // Mark a window whose wait passes the time stamp's range, so that the wait saturates
  logic [15:0] now_ahead;

  assign now_ahead = now + 16'd1;

  // Store each window once, one gated bank each
  for (genvar i = 0; i < DEPTH; i++) begin : gen_window
    logic    write;
    logic    gated_clk;
    window_t stored;

    assign write = push && tail[INDEX_BITS-1:0] == INDEX_BITS'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= '{
        patch: closed_patch,
        round: closed_round,
        slot: closed_slot,
        time_closed: closed_time,
        sequence_number: closed_sequence,
        first: !closed_opened
      };
    end

    assign windows[i] = stored;
    assign same_patch[i] = stored.patch == closed_patch;

    // Drop a window that its patch's fifth later close would overwrite
    always_ff @(posedge clk) begin
      if (rst) begin
        occupied[i] <= 1'b0;
        age[i] <= 3'd0;
        dropped[i] <= 1'b0;
        expired[i] <= 1'b0;
      end else if (write) begin
        occupied[i] <= 1'b1;
        age[i] <= 3'd0;
        dropped[i] <= 1'b0;
        expired[i] <= 1'b0;
      end else begin
        if (now_ahead == stored.time_closed) begin
          expired[i] <= 1'b1;
        end
        if (pop && head_valid && head[INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
          occupied[i] <= 1'b0;
        end
        if (occupied[i] && closed && closed_patch == stored.patch && age[i] != 3'd5) begin
          age[i] <= age[i] + 3'd1;
          dropped[i] <= dropped[i] || age[i] == 3'd4;
        end
      end
    end
  end

  // Show the head, counting a drop that happens in this cycle
  logic [INDEX_BITS-1:0] head_index;

  assign head_index = head[INDEX_BITS-1:0];
  assign head_valid = head != tail;
  assign head_patch = windows[head_index].patch;
  assign head_round = windows[head_index].round;
  assign head_slot = windows[head_index].slot;
  assign head_time = windows[head_index].time_closed;
  assign head_expired = expired[head_index] || now_ahead == head_time;
  assign head_sequence = windows[head_index].sequence_number;
  assign head_first = windows[head_index].first;
  assign head_dropped = dropped[head_index]
                        || (closed && closed_patch == head_patch && age[head_index] == 3'd4)
                        || (close_valid && close_patch == head_patch && age[head_index] == 3'd4);

  // Hold the checks until the first reset, since a random start state can break them before it
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst === 1'b1);
    reset_seen = 1'b1;
  end

  lost_only_when_full: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    window_lost |-> &occupied);

  lost_after_drop: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    window_lost |-> !(|(occupied & ~dropped & same_patch)));

endmodule
