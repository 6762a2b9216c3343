// SRAM enable watch

`ifndef SRAM_WATCH_SVH
`define SRAM_WATCH_SVH

package sram_watch;

  // Set by the testbench while the core's synchronized reset must be asserted, and while the block must be idle
  bit core_reset_held = 1'b0;
  bit block_idle = 1'b0;

  // Edges that the models watched, and enables among them
  int watched_edges = 0;
  int stray_enables = 0;

endpackage

`endif
