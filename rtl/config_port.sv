// Register port, clk_cfg side

module config_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  output logic        port_reset,
  input  logic        done,
  input  logic        port_reset_seen,
  input  logic [31:0] read_data
);

  // Synchronize the core's levels
  logic done_sync;
  logic port_reset_seen_sync;

  sync_bit #(
    .STAGES (2)
  ) u_done_sync (
    .clk      (clk),
    .async_in (done),
    .sync_out (done_sync)
  );

  sync_bit #(
    .STAGES (2)
  ) u_port_reset_seen_sync (
    .clk      (clk),
    .async_in (port_reset_seen),
    .sync_out (port_reset_seen_sync)
  );

  // Register the request pin
  // The pin register has no reset, so that a request dropped before the
  // reset ends counts as low and a request in the first cycle after it is taken.
  logic request_pin;

  always_ff @(posedge clk) begin
    request_pin <= cfg_req;
  end

  // Hold port_reset until the core has seen it, so that a done level raised
  // before the core noticed this reset can never acknowledge a later request
  always_ff @(posedge clk) begin
    if (rst) begin
      port_reset <= 1'b1;
    end else if (port_reset_seen_sync) begin
      port_reset <= 1'b0;
    end
  end

  // Block a request held into a reset until cfg_req is low
  // The block is set in the first reset cycle only, and a low request clears
  // it even during the reset, so that a request raised right after the reset
  // pin is released is served.
  logic reset_last;
  logic blocked;

  always_ff @(posedge clk) begin
    reset_last <= rst;
  end

  always_ff @(posedge clk) begin
    blocked <= (blocked | (rst & ~reset_last)) & request_pin;
  end

  // Decide the handshake steps
  logic launch;
  logic acknowledge;
  logic release_ack;

  assign launch = request_pin
                & ~request
                & ~cfg_ack
                & ~blocked
                & ~port_reset
                & ~port_reset_seen_sync
                & ~done_sync;
  assign acknowledge = request & done_sync;
  assign release_ack = cfg_ack & ~request_pin;

  // Drive the request level to the core
  // Drop the request as soon as done is seen, so that a core reset after
  // the acknowledge finds the request gone and does not repeat the access.
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge) begin
      request <= 1'b0;
    end
  end

  // Capture the access at launch
  // This bank has no reset and its gate is not forced open in reset, so that
  // a reset cannot change it while the core may still be capturing it.
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (launch),
    .force_on    (1'b0),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_we;
    request_address <= cfg_addr;
    request_write_data <= cfg_wdata;
  end

  // Acknowledge the host
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (acknowledge) begin
      cfg_ack <= 1'b1;
    end else if (release_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  // Capture the read data with the acknowledge
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (acknowledge),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

  // Hold the checks until the first reset, since a random start state can break them before it
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst === 1'b1);
    reset_seen = 1'b1;
  end

  // Check the handshake
  read_data_stable: assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    $past(cfg_ack) && cfg_ack |-> cfg_rdata == $past(cfg_rdata)
  );

  one_access_at_a_time: assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    $rose(cfg_req) |-> !cfg_ack
  );

  request_held: assert property (
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    request && !acknowledge |=> $stable(request_address) && $stable(request_write) && $stable(request_write_data)
  );

endmodule
