// Gate netlist with a 4:1 mux and a flip-flop without scan, both barred
module cells_bad (clk, rst_n, sel, d, q, y);
  input clk;
  input rst_n;
  input [1:0] sel;
  input [3:0] d;
  output q;
  output y;
  wire picked;

  sg13g2_mux4_1 u_pick (.A0(d[0]), .A1(d[1]), .A2(d[2]), .A3(d[3]), .S0(sel[0]), .S1(sel[1]), .X(picked));
  sg13g2_dfrbpq_1 u_hold (.CLK(clk), .RESET_B(rst_n), .D(picked), .Q(q));
  sg13g2_buf_2 u_out (.A(picked), .X(y));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram ();
endmodule
