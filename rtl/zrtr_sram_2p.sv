module zrtr_sram_2p (
  input  logic        clk_write,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  // port a writes, port b reads, bist inputs idle
  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    .A_CLK(clk_write),
    .A_MEN(write),
    .A_WEN(write),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk_read),
    .B_MEN(read),
    .B_WEN(1'b0),
    .B_REN(read),
    .B_ADDR(read_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
