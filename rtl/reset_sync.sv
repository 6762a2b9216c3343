// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // Synchronize both edges, since every register takes a synchronous reset
  logic [STAGES-1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[STAGES-2:0], rst_n};
  end

  // Bypass the synchronizer in test so that the reset is controllable.
  // The select is one kit AND-OR cell, kept whole by synthesis, so that in
  // functional mode (test_mode low) the reset port reaches the registers
  // only through the synchronizer: a plain multiplexer is mapped with a
  // consensus term (rst_n & stages) that leaves the port structurally
  // connected past the synchronizer.
  logic test_mode_n;
  logic rst_n_selected;

  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (stages[STAGES-1]),
    .Y  (rst_n_selected)
  );

  assign rst = ~rst_n_selected;

endmodule
