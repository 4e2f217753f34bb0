// Wrapper of one fakeram7_64x28 (single port, no write mask)
module rdo_sram_1p64x28 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [5:0]  addr,
  input  logic [27:0] wr_data,
  output logic [27:0] rd_data
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (wr),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
