// Bit synchronizer

module sync_bit #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[STAGES-2:0], async_in};
  end

  assign sync_out = stages[STAGES-1];

endmodule
