// 256-word by 256-bit single-port SRAM
module qtx_sram_256x256 (
  input logic clk,
  input logic select,
  input logic write,
  input logic [7:0] address,
  input logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(select)
  );

endmodule
