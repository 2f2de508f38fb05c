// Macro address driven by a flop with an asynchronous reset
module dace_dcf (input core_clk, input core_rst_n, input [8:0] addr, output [63:0] data);
  wire [8:0] addr_q;
  wire [63:0] zero = 64'd0;
  sg13g2_dfrbpq_1 u_addr0 (.CLK(core_clk), .D(addr[0]), .RESET_B(core_rst_n), .Q(addr_q[0]));
  sg13g2_dfrbpq_1 u_addr1 (.CLK(core_clk), .D(addr[1]), .RESET_B(1'b1), .Q(addr_q[1]));
  assign addr_q[8:2] = addr[8:2];
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(core_clk), .A_MEN(1'b1), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(addr_q), .A_DIN(zero),
    .A_DLY(1'b1), .A_DOUT(data), .A_BM(zero), .A_BIST_CLK(core_clk), .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(zero), .A_BIST_BM(zero));
endmodule
