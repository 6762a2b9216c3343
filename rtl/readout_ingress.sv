// Readout ingress

module readout_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ro_valid,
  output logic        ro_ready,
  input  logic [63:0] ro_data,
  input  logic [3:0]  ro_patch,
  input  logic        ro_last,

  input  logic        cfg_run,
  input  logic        init_done,
  output logic        framing_error,
  output logic        running,

  input  logic        staging_free,
  output logic        head_valid,
  output logic        head_close,
  output logic        head_silent,
  output logic [3:0]  head_patch,
  output logic [4:0]  head_index,
  output logic [63:0] head_data,
  output logic [7:0]  head_age,
  input  logic        head_take,

  output logic        resync_valid,
  output logic [3:0]  resync_patch
);

  typedef enum logic [1:0] {
    STOPPED,
    SYNC,
    ACCEPT,
    DISCARD
  } mode_t;

  function automatic logic [3:0] next_patch(logic [3:0] patch);
    return patch == 4'd11 ? 4'd0 : patch + 4'd1;
  endfunction

  function automatic logic [7:0] saturate_increment(logic [7:0] value);
    return value == 8'hFF ? value : value + 8'd1;
  endfunction

  // Pin register
  logic        pin_valid;
  logic [63:0] pin_data;
  logic [3:0]  pin_patch;
  logic        pin_last;
  logic        pin_clk;

  clock_gate u_pin_clock_gate (
    .clk         (clk),
    .enable      (ro_ready),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_valid <= ro_valid;
    pin_data <= ro_data;
    pin_patch <= ro_patch;
    pin_last <= ro_last;
  end

  // Track the pin beat, which counts as handled until the first load after reset
  logic       pin_handled;
  logic       pin_pending;
  logic [7:0] pin_age;
  logic       consume;

  assign pin_pending = pin_valid && !pin_handled;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_handled <= 1'b1;
      pin_age <= '0;
    end else if (ro_ready) begin
      pin_handled <= 1'b0;
      pin_age <= '0;
    end else begin
      pin_handled <= pin_handled || consume;
      pin_age <= saturate_increment(pin_age);
    end
  end

  // Framing state
  mode_t      mode;
  logic [3:0] expected_patch;
  logic [4:0] expected_beat;
  logic       after_last;

  // Pending invalid closes
  logic       job_active;
  logic       job_silent;
  logic [3:0] job_patch;
  logic [3:0] job_last;

  // Skid register
  logic        skid_valid;
  logic [3:0]  skid_patch;
  logic [4:0]  skid_beat;
  logic [63:0] skid_data;
  logic [7:0]  skid_age;

  // Classify the pin beat
  logic       tag_expected;
  logic       tag_previous;
  logic       tag_in_range;
  logic       last_expected;
  logic       sync_match;
  logic       sync_restart;
  logic       action_accept;
  logic       action_error;
  logic [3:0] error_last;
  logic       error_discard;
  logic [3:0] error_next;

  assign tag_expected = pin_patch == expected_patch;
  assign tag_previous = pin_patch == (expected_patch == 4'd0 ? 4'd11 : expected_patch - 4'd1);
  assign tag_in_range = pin_patch <= 4'd11;
  assign last_expected = pin_last == (expected_beat == 5'd19);
  assign sync_match = mode == SYNC && pin_patch == 4'd0 && after_last;
  assign sync_restart = sync_match && (expected_patch != 4'd0 || expected_beat != 5'd0);

  always_comb begin
    action_accept = 1'b0;
    action_error = 1'b0;
    error_last = expected_patch;
    error_discard = 1'b0;
    if (mode == ACCEPT || (sync_match && !sync_restart)) begin
      if (tag_expected && last_expected) begin
        action_accept = 1'b1;
      end else if (tag_expected) begin
        action_error = 1'b1;
        error_discard = !pin_last;
      end else if (tag_previous) begin
        action_error = 1'b1;
      end else begin
        action_error = 1'b1;
        error_discard = !pin_last;
        if (tag_in_range) begin
          error_last = pin_patch;
        end
      end
    end
  end

  assign error_next = next_patch(error_last);

  // Consume the pin beat in order
  logic pin_to_head;
  logic error_closes;

  assign error_closes = action_error && !tag_previous;
  assign pin_to_head = pin_pending && action_accept && !skid_valid && !job_active;
  assign consume = pin_pending && !job_active
                   && (action_accept ? !skid_valid : !sync_restart);

  // Present the oldest item
  always_comb begin
    head_valid = 1'b0;
    head_close = 1'b0;
    head_silent = job_silent;
    head_patch = pin_patch;
    head_index = expected_beat;
    head_data = pin_data;
    head_age = pin_age;
    if (skid_valid) begin
      head_valid = 1'b1;
      head_patch = skid_patch;
      head_index = skid_beat;
      head_data = skid_data;
      head_age = skid_age;
    end else if (job_active) begin
      head_valid = 1'b1;
      head_close = 1'b1;
      head_patch = job_patch;
    end else if (pin_to_head) begin
      head_valid = 1'b1;
    end
  end

  // Hold an untaken beat
  logic skid_load;
  logic skid_clk;

  assign skid_load = pin_to_head && !head_take;

  clock_gate u_skid_clock_gate (
    .clk         (clk),
    .enable      (skid_load),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_patch <= pin_patch;
    skid_beat <= expected_beat;
    skid_data <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_age <= '0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
      skid_age <= saturate_increment(pin_age);
    end else begin
      if (skid_valid && head_take) begin
        skid_valid <= 1'b0;
      end
      skid_age <= saturate_increment(skid_age);
    end
  end

  // Advance the framing state
  mode_t      mode_next;
  logic [3:0] expected_patch_next;
  logic [4:0] expected_beat_next;
  logic       after_last_next;
  logic       job_active_next;
  logic       job_silent_next;
  logic [3:0] job_patch_next;
  logic [3:0] job_last_next;
  logic       resync_next;
  logic       stop;

  // Let a stop wait for the next last beat when ready is high, since a beat taken in this cycle must still be used
  assign stop = consume && pin_last && !cfg_run && !ro_ready;

  always_comb begin
    mode_next = mode;
    expected_patch_next = expected_patch;
    expected_beat_next = expected_beat;
    after_last_next = after_last;
    job_active_next = job_active;
    job_silent_next = job_silent;
    job_patch_next = job_patch;
    job_last_next = job_last;
    resync_next = 1'b0;

    if (job_active && !skid_valid && head_take) begin
      job_patch_next = next_patch(job_patch);
      job_active_next = job_patch != job_last;
    end

    if (mode == STOPPED && cfg_run && init_done) begin
      mode_next = SYNC;
      after_last_next = 1'b1;
    end

    if (mode == SYNC) begin
      if (pin_pending && sync_restart && !job_active) begin
        job_active_next = 1'b1;
        job_silent_next = 1'b1;
        job_patch_next = expected_patch;
        job_last_next = 4'd11;
        expected_patch_next = '0;
        expected_beat_next = '0;
        resync_next = 1'b1;
      end else if (consume && sync_match) begin
        mode_next = ACCEPT;
      end else if (consume) begin
        after_last_next = pin_last;
      end
    end

    if (mode == DISCARD && consume && pin_last) begin
      mode_next = ACCEPT;
    end

    if (consume && action_accept) begin
      if (expected_beat == 5'd19) begin
        expected_beat_next = '0;
        expected_patch_next = next_patch(expected_patch);
      end else begin
        expected_beat_next = expected_beat + 5'd1;
      end
    end

    if (consume && error_closes) begin
      job_active_next = 1'b1;
      job_silent_next = 1'b0;
      job_patch_next = expected_patch;
      job_last_next = error_last;
      expected_patch_next = error_next;
      expected_beat_next = '0;
      resync_next = 1'b1;
      if (error_discard) begin
        mode_next = DISCARD;
      end
    end

    if (stop) begin
      mode_next = STOPPED;
    end
  end

  // Raise ready only when the pin register will be free a cycle later, because the
  // beat in flight is seen only after it lands
  logic pin_pending_next;
  logic skid_valid_next;
  logic in_flight;
  logic new_patch_next;
  logic ready_next;

  assign skid_valid_next = skid_load || (skid_valid && !head_take);

  assign pin_pending_next = pin_pending && !consume;
  assign in_flight = pin_pending_next || ro_ready;
  assign new_patch_next = mode_next == ACCEPT && !job_active_next
                          && (in_flight ? expected_beat_next == 5'd19 : expected_beat_next == 5'd0);

  always_comb begin
    ready_next = 1'b1;
    if (mode_next == STOPPED || stop) begin
      ready_next = 1'b0;
    end
    if (in_flight && (job_active_next || skid_valid_next)) begin
      ready_next = 1'b0;
    end
    if (new_patch_next && !staging_free) begin
      ready_next = 1'b0;
    end

    // Take one beat at a time while a stop or a restart could be due, so that no beat
    // lands after one that ends the run
    if ((!cfg_run || (mode_next == SYNC && (expected_patch_next != '0 || expected_beat_next != '0)))
        && in_flight) begin
      ready_next = 1'b0;
    end
  end

  // Hold a lane move behind a beat that still waits in the skid register, so that the lanes take its
  // ancillas at the old patch's position first
  logic resync_due;
  logic resync_held;

  assign resync_due = resync_next || resync_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= STOPPED;
      expected_patch <= '0;
      expected_beat <= '0;
      after_last <= 1'b1;
      job_active <= 1'b0;
      job_silent <= 1'b0;
      job_patch <= '0;
      job_last <= '0;
      ro_ready <= 1'b0;
      framing_error <= 1'b0;
      resync_valid <= 1'b0;
      resync_held <= 1'b0;
      resync_patch <= '0;
    end else begin
      mode <= mode_next;
      expected_patch <= expected_patch_next;
      expected_beat <= expected_beat_next;
      after_last <= after_last_next;
      job_active <= job_active_next;
      job_silent <= job_silent_next;
      job_patch <= job_patch_next;
      job_last <= job_last_next;
      ro_ready <= ready_next;
      framing_error <= consume && action_error;
      resync_valid <= resync_due && !skid_valid_next;
      resync_held <= resync_due && skid_valid_next;
      if (resync_next) begin
        resync_patch <= expected_patch_next;
      end
    end
  end

  assign running = mode != STOPPED;

  // Pin register checks

  // Hold the checks until the first reset, since a random start state can break them before it
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst === 1'b1);
    reset_seen = 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) ro_ready |-> !pin_pending || consume)
    else $error("readout beat overwritten in the pin register");

endmodule
