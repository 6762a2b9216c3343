// Correction egress

module correction_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Beats from the engine
  input  logic         beat_valid,
  output logic         beat_ready,
  // Bits 127:81 of every beat are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] beat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         beat_last,
  output logic         beat_last_accepted,

  // East pins
  output logic         corr_valid,
  input  logic         corr_ready,
  output logic [127:0] corr_data,
  output logic         corr_last
);

  // Park a beat in the skid register while the pins are held, so that
  // beat_ready comes from a register and not from corr_ready
  logic         skid_valid;
  logic [80:0]  skid_data;
  logic         skid_last;
  logic         out_open;
  logic         take_beat;
  logic         load_out;
  logic         load_skid;

  assign beat_ready = !skid_valid;
  assign take_beat = beat_valid && !skid_valid;
  assign out_open = !corr_valid || corr_ready;
  assign load_out = out_open && (skid_valid || take_beat);
  assign load_skid = !out_open && take_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_open) begin
        corr_valid <= skid_valid || take_beat;
      end
      if (out_open) begin
        skid_valid <= 1'b0;
      end else if (take_beat) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Load the pin registers and the skid register
  // Beats set only their low 81 bits, so the pins above them are tied low.
  logic        out_clk;
  logic        skid_clk;
  logic [80:0] pin_data_n;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      pin_data_n <= '1;
      corr_last <= 1'b0;
    end else if (skid_valid) begin
      pin_data_n <= ~skid_data;
      corr_last <= skid_last;
    end else begin
      pin_data_n <= ~beat_data[80:0];
      corr_last <= beat_last;
    end
  end

  assign corr_data = {47'd0, ~pin_data_n};

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data[80:0];
    skid_last <= beat_last;
  end

  // Tell the engine that a window's last beat has been accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_last_accepted <= 1'b0;
    end else begin
      beat_last_accepted <= corr_valid && corr_ready && corr_last;
    end
  end

endmodule
