// Matching engine step monitor

module step_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic        take,
  input  logic        beat_valid,
  input  logic        beat_ready,
  input  logic        finish,
  input  logic [11:0] steps,
  input  logic        overrun,
  input  logic        dropped,
  input  logic [3:0]  patch,
  input  logic [15:0] sequence_number,
  input  logic        lost,
  input  logic [3:0]  lost_patch,
  input  logic [15:0] lost_sequence
);

  bit          in_reset = 1'b0;
  bit          reported = 1'b0;
  int unsigned service = 0;
  bit          stalled = 1'b0;
  int unsigned finish_service = 0;
  bit          finish_stalled = 1'b0;

  // Mark each core reset, so that windows can be told apart by segment
  always @(posedge clk) begin
    if (rst === 1'b1 && !in_reset) $display("step-monitor: reset");
    in_reset <= rst === 1'b1;
  end

  // Count the service cycles. The take's edge counts both the take's own cycle and the one after it.
  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      service <= 0;
      stalled <= 1'b0;
    end else if (take) begin
      service <= 2;
      stalled <= 1'b0;
    end else begin
      service <= service + 1;
      stalled <= stalled || (beat_valid && !beat_ready);
    end
  end

  // Print a window in the cycle after its last beat, once the count holds that beat's step
  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      reported <= 1'b0;
    end else begin
      if (reported)
        $display("step-monitor: window patch %0d sequence %0d steps %0d overrun %0d dropped %0d service %0d stalled %0d",
                 patch, sequence_number, steps, overrun, dropped, finish_service, finish_stalled);
      reported <= finish;
      finish_service <= service;
      finish_stalled <= stalled || (beat_valid && !beat_ready);
      if (lost === 1'b1)
        $display("step-monitor: lost patch %0d sequence %0d", lost_patch, lost_sequence);
    end
  end

endmodule

bind match_engine step_monitor u_step_monitor (
  .clk             (clk),
  .rst             (rst),
  .take            (take),
  .beat_valid      (beat_valid),
  .beat_ready      (beat_ready),
  .finish          (carry_write),
  .steps           (u_sequencer.steps),
  .overrun         (u_sequencer.overrun),
  .dropped         (u_sequencer.dropped),
  .patch           (u_sequencer.patch),
  .sequence_number (u_sequencer.sequence_number),
  .lost            (queue_lost),
  .lost_patch      (u_queue.closed_patch),
  .lost_sequence   (u_queue.closed_sequence)
);
