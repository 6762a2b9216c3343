// History control

module history_control (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  output logic          init_done,

  input  logic          stage_valid,
  input  logic          stage_invalid,
  input  logic          stage_silent,
  input  logic [3:0]    stage_patch,
  input  logic [240:0]  stage_word,
  output logic          stage_take,

  input  logic          previous_request,
  input  logic [3:0]    previous_patch,
  input  logic [1:0]    previous_tag,
  output logic          previous_grant,
  output logic          previous_valid,
  output logic [79:0]   previous_syndrome,
  output logic [1:0]    previous_return_tag,

  output logic          close_valid,
  output logic [3:0]    close_patch,
  output logic [15:0]   close_round,
  output logic [4:0]    close_slot,
  input  logic          hist_read_request,
  input  logic [7:0]    hist_read_address,
  output logic          hist_read_grant,
  output logic          hist_read_valid,
  output logic [255:0]  hist_read_data
);

  localparam logic [4:0] LAST_SLOT = 5'd20;

  typedef enum logic [1:0] {
    SOURCE_LOADER,
    SOURCE_PREVIOUS,
    SOURCE_JOB
  } source_t;

  function automatic logic [4:0] slot_before(logic [4:0] slot);
    return slot == 5'd0 ? LAST_SLOT : slot - 5'd1;
  endfunction

  // Initialization

  logic [7:0] init_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 8'd1;
      init_done <= init_count == 8'hFF;
    end
  end

  // Slot and round of each patch

  logic [11:0][4:0]  patch_slot;
  logic [11:0][15:0] patch_round;

  function automatic logic [7:0] slot_address(logic [3:0] patch, logic [4:0] slot);
    return 8'(21 * patch) + {3'b0, slot};
  endfunction

  logic [4:0] job_slot;
  logic [4:0] request_slot;
  logic [3:0] job_patch;

  always_comb begin
    job_slot = patch_slot[0];
    request_slot = slot_before(patch_slot[0]);
    for (int patch = 1; patch < 12; patch++) begin
      if (job_patch == 4'(patch)) begin
        job_slot = patch_slot[patch];
      end
      if (previous_patch == 4'(patch)) begin
        request_slot = slot_before(patch_slot[patch]);
      end
    end
  end

  logic write_now;
  logic job_read_now;
  logic previous_read_now;
  logic loader_read_now;

  // Hold a previous-syndrome request with its address
  logic       previous_pending;
  logic [1:0] previous_pending_tag;
  logic [7:0] previous_pending_address;

  assign previous_grant = previous_request && !previous_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_pending <= 1'b0;
    end else if (previous_grant) begin
      previous_pending <= 1'b1;
    end else if (previous_read_now) begin
      previous_pending <= 1'b0;
    end
  end

  logic request_clk;

  clock_gate u_request_clock_gate (
    .clk         (clk),
    .enable      (previous_grant),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    previous_pending_tag <= previous_tag;
    previous_pending_address <= slot_address(previous_patch, request_slot);
  end

  // Write job
  logic         job_valid;
  logic         job_invalid;
  logic         job_ready;
  logic         job_read_done;
  logic         job_addressed;
  logic [7:0]   job_address;
  logic [7:0]   job_previous_address;
  logic [241:0] job_word_n;


  assign write_now = init_done && job_valid && job_addressed && job_ready;
  assign job_read_now = init_done && job_valid && job_addressed && job_invalid && !job_ready
                        && !job_read_done;
  assign previous_read_now = init_done && !write_now && !job_read_now && previous_pending;
  assign loader_read_now = init_done && !write_now && !job_read_now && !previous_read_now
                           && hist_read_request;
  assign stage_take = init_done && stage_valid && (stage_silent || !job_valid || write_now);
  assign hist_read_grant = loader_read_now;

  // Drive the bank
  logic         bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [255:0] bank_write_data;
  logic [255:0] bank_read_data;

  always_comb begin
    bank_enable = !init_done || write_now || job_read_now || previous_read_now || loader_read_now;
    bank_write = !init_done || write_now;
    bank_address = hist_read_address;
    if (!init_done) begin
      bank_address = init_count;
    end else if (write_now) begin
      bank_address = job_address;
    end else if (job_read_now) begin
      bank_address = job_previous_address;
    end else if (previous_read_now) begin
      bank_address = previous_pending_address;
    end
  end

  assign bank_write_data = {14'b0, ~job_word_n};

  sram_256x256 u_hist_bank (
    .clk        (clk),
    .rst        (rst),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data)
  );

  // Register the read data
  logic         read_valid;
  source_t      read_source;
  logic [1:0]   read_tag;
  logic         data_valid;
  source_t      data_source;
  logic [1:0]   data_tag;
  logic         data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= job_read_now || previous_read_now || loader_read_now;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (job_read_now) begin
      read_source <= SOURCE_JOB;
    end else if (previous_read_now) begin
      read_source <= SOURCE_PREVIOUS;
    end else begin
      read_source <= SOURCE_LOADER;
    end
    read_tag <= previous_pending_tag;
    data_source <= read_source;
    data_tag <= read_tag;
  end

  clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (read_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hist_read_data <= bank_read_data;
  end

  assign hist_read_valid = data_valid && data_source == SOURCE_LOADER;
  assign previous_valid = data_valid && data_source == SOURCE_PREVIOUS;
  assign previous_syndrome = hist_read_data[79:0];
  assign previous_return_tag = data_tag;

  // Load a job
  logic job_load;
  logic carried_load;
  logic job_clk;

  // Drop a round abandoned by a restart, which writes no history
  assign job_load = stage_take && !stage_silent;
  assign carried_load = data_valid && data_source == SOURCE_JOB;

  clock_gate u_job_clock_gate (
    .clk         (clk),
    .enable      (job_load || carried_load),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (rst) begin
      job_word_n <= '1;
      job_patch <= '0;
    end else if (job_load) begin
      job_word_n <= ~{!stage_invalid, stage_word};
      job_patch <= stage_patch;
    end else begin
      job_word_n <= ~{162'b0, hist_read_data[79:0]};
    end
  end

  // Address the job a cycle after it is loaded
  always_ff @(posedge clk) begin
    job_address <= slot_address(job_patch, job_slot);
    job_previous_address <= slot_address(job_patch, slot_before(job_slot));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      job_invalid <= 1'b0;
      job_ready <= 1'b0;
      job_read_done <= 1'b0;
      job_addressed <= 1'b0;
    end else if (job_load) begin
      job_valid <= 1'b1;
      job_invalid <= stage_invalid;
      job_ready <= !stage_invalid;
      job_read_done <= 1'b0;
      job_addressed <= 1'b0;
    end else begin
      job_addressed <= job_valid;
      if (write_now) begin
        job_valid <= 1'b0;
      end
      if (job_read_now) begin
        job_read_done <= 1'b1;
      end
      if (carried_load) begin
        job_ready <= 1'b1;
      end
    end
  end

  // Announce the write and advance the patch
  assign close_valid = write_now;
  assign close_patch = job_patch;
  assign close_slot = job_slot;

  always_comb begin
    close_round = patch_round[0];
    for (int patch = 1; patch < 12; patch++) begin
      if (job_patch == 4'(patch)) begin
        close_round = patch_round[patch];
      end
    end
  end

  // Keep each patch's slot and round behind a gate of its own
  for (genvar patch = 0; patch < 12; patch++) begin : gen_patch
    logic        count_clk;
    logic [4:0]  slot;
    logic [15:0] round;

    clock_gate u_count_clock_gate (
      .clk         (clk),
      .enable      (write_now && job_patch == 4'(patch)),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        slot <= '0;
        round <= '0;
      end else begin
        slot <= close_slot == LAST_SLOT ? '0 : close_slot + 5'd1;
        round <= close_round + 16'd1;
      end
    end

    assign patch_slot[patch] = slot;
    assign patch_round[patch] = round;
  end

endmodule
