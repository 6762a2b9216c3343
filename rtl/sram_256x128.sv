// 256x128 single-port SRAM wrapper

module sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Block every access while the domain is in reset
  logic macro_enable;
  logic macro_write;

  assign macro_enable = enable & ~rst;
  assign macro_write = write & ~rst;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
