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

  // Bypass the synchronizer in test so that the reset is controllable
  assign rst = test_mode ? ~rst_n : ~stages[STAGES-1];

endmodule
