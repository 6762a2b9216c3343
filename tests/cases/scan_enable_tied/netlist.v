// Sixteen three-flop chains, the middle flop of chain 6 with its scan enable tied low

module halley_dec (clk_core,
    rst_core_n,
    clk_cfg,
    rst_cfg_n,
    ro_valid,
    ro_ready,
    ro_data,
    ro_patch,
    ro_last,
    corr_valid,
    corr_ready,
    corr_data,
    corr_last,
    cfg_req,
    cfg_we,
    cfg_addr,
    cfg_wdata,
    cfg_ack,
    cfg_rdata,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_core;
 input rst_core_n;
 input clk_cfg;
 input rst_cfg_n;
 input ro_valid;
 output ro_ready;
 input [63:0] ro_data;
 input [3:0] ro_patch;
 input ro_last;
 output corr_valid;
 input corr_ready;
 output [127:0] corr_data;
 output corr_last;
 input cfg_req;
 input cfg_we;
 input [15:0] cfg_addr;
 input [31:0] cfg_wdata;
 output cfg_ack;
 output [31:0] cfg_rdata;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire tie_low;
 wire [2:0] chain0_q;
 wire [2:0] chain1_q;
 wire [2:0] chain2_q;
 wire [2:0] chain3_q;
 wire [2:0] chain4_q;
 wire [2:0] chain5_q;
 wire [2:0] chain6_q;
 wire [2:0] chain7_q;
 wire [2:0] chain8_q;
 wire [2:0] chain9_q;
 wire [2:0] chain10_q;
 wire [2:0] chain11_q;
 wire [2:0] chain12_q;
 wire [2:0] chain13_q;
 wire [2:0] chain14_q;
 wire [2:0] chain15_q;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_q[0]));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_q[0]),
    .QN(chain0_q[1]));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_q[1]),
    .QN(chain0_q[2]));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_q[2]),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_q[0]));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_q[0]),
    .QN(chain1_q[1]));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_q[1]),
    .QN(chain1_q[2]));
 BUFx2_ASAP7_75t_R chain1_out (.A(chain1_q[2]),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_q[0]));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_q[0]),
    .QN(chain2_q[1]));
 SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_q[1]),
    .QN(chain2_q[2]));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2_q[2]),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain3_q[0]));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_q[0]),
    .QN(chain3_q[1]));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_q[1]),
    .QN(chain3_q[2]));
 BUFx2_ASAP7_75t_R chain3_out (.A(chain3_q[2]),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(chain4_q[0]));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_q[0]),
    .QN(chain4_q[1]));
 SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_q[1]),
    .QN(chain4_q[2]));
 BUFx2_ASAP7_75t_R chain4_out (.A(chain4_q[2]),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(chain5_q[0]));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_q[0]),
    .QN(chain5_q[1]));
 SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_q[1]),
    .QN(chain5_q[2]));
 BUFx2_ASAP7_75t_R chain5_out (.A(chain5_q[2]),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(chain6_q[0]));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(tie_low),
    .SI(chain6_q[0]),
    .QN(chain6_q[1]));
 SDFHx1_ASAP7_75t_R chain6_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_q[1]),
    .QN(chain6_q[2]));
 BUFx2_ASAP7_75t_R chain6_out (.A(chain6_q[2]),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(chain7_q[0]));
 SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_q[0]),
    .QN(chain7_q[1]));
 SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_q[1]),
    .QN(chain7_q[2]));
 BUFx2_ASAP7_75t_R chain7_out (.A(chain7_q[2]),
    .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_R chain8_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(chain8_q[0]));
 SDFHx1_ASAP7_75t_R chain8_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_q[0]),
    .QN(chain8_q[1]));
 SDFHx1_ASAP7_75t_R chain8_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_q[1]),
    .QN(chain8_q[2]));
 BUFx2_ASAP7_75t_R chain8_out (.A(chain8_q[2]),
    .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_R chain9_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[9]),
    .QN(chain9_q[0]));
 SDFHx1_ASAP7_75t_R chain9_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_q[0]),
    .QN(chain9_q[1]));
 SDFHx1_ASAP7_75t_R chain9_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_q[1]),
    .QN(chain9_q[2]));
 BUFx2_ASAP7_75t_R chain9_out (.A(chain9_q[2]),
    .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_R chain10_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[10]),
    .QN(chain10_q[0]));
 SDFHx1_ASAP7_75t_R chain10_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_q[0]),
    .QN(chain10_q[1]));
 SDFHx1_ASAP7_75t_R chain10_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_q[1]),
    .QN(chain10_q[2]));
 BUFx2_ASAP7_75t_R chain10_out (.A(chain10_q[2]),
    .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_R chain11_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[11]),
    .QN(chain11_q[0]));
 SDFHx1_ASAP7_75t_R chain11_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_q[0]),
    .QN(chain11_q[1]));
 SDFHx1_ASAP7_75t_R chain11_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_q[1]),
    .QN(chain11_q[2]));
 BUFx2_ASAP7_75t_R chain11_out (.A(chain11_q[2]),
    .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_R chain12_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[12]),
    .QN(chain12_q[0]));
 SDFHx1_ASAP7_75t_R chain12_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_q[0]),
    .QN(chain12_q[1]));
 SDFHx1_ASAP7_75t_R chain12_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_q[1]),
    .QN(chain12_q[2]));
 BUFx2_ASAP7_75t_R chain12_out (.A(chain12_q[2]),
    .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_R chain13_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[13]),
    .QN(chain13_q[0]));
 SDFHx1_ASAP7_75t_R chain13_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_q[0]),
    .QN(chain13_q[1]));
 SDFHx1_ASAP7_75t_R chain13_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_q[1]),
    .QN(chain13_q[2]));
 BUFx2_ASAP7_75t_R chain13_out (.A(chain13_q[2]),
    .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_R chain14_flop0 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[14]),
    .QN(chain14_q[0]));
 SDFHx1_ASAP7_75t_R chain14_flop1 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_q[0]),
    .QN(chain14_q[1]));
 SDFHx1_ASAP7_75t_R chain14_flop2 (.CLK(clk_core),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_q[1]),
    .QN(chain14_q[2]));
 BUFx2_ASAP7_75t_R chain14_out (.A(chain14_q[2]),
    .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_R chain15_flop0 (.CLK(clk_cfg),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[15]),
    .QN(chain15_q[0]));
 SDFHx1_ASAP7_75t_R chain15_flop1 (.CLK(clk_cfg),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_q[0]),
    .QN(chain15_q[1]));
 SDFHx1_ASAP7_75t_R chain15_flop2 (.CLK(clk_cfg),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_q[1]),
    .QN(chain15_q[2]));
 BUFx2_ASAP7_75t_R chain15_out (.A(chain15_q[2]),
    .Y(scan_out[15]));
endmodule
