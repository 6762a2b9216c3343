// Six-lane build of the top testbench

// The testbench instantiates the block without parameters, so this second top module sets the lane count from
// outside. Compile it beside the testbench, with both as tops.
module halley_dec_six_lanes;
  defparam halley_dec_tb.dut.LANES = 6;
endmodule
