// Halley-DEC decoder block

module halley_dec #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  input  logic         ro_valid,
  output logic         ro_ready,
  input  logic [63:0]  ro_data,
  input  logic [3:0]   ro_patch,
  input  logic         ro_last,

  output logic         corr_valid,
  input  logic         corr_ready,
  output logic [127:0] corr_data,
  output logic         corr_last,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
