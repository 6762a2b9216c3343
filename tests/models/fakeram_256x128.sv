// Simulation model of the fakeram_256x128 macro

`include "tests/models/sram_watch.svh"

module fakeram_256x128 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [7:0]        addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  // Read the old word, then replace it on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // Flag an enable while the core reset is held or the block is idle
  always @(posedge clk) begin
    if (sram_watch::core_reset_held || sram_watch::block_idle) begin
      sram_watch::watched_edges++;
      if (ce_in !== 1'b0) begin
        sram_watch::stray_enables++;
        if (sram_watch::core_reset_held) $error("%m: enabled during the core reset");
        else $error("%m: enabled while the block is idle");
      end
    end
  end

endmodule
