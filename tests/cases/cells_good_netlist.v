// Gate netlist of approved cells, a macro and a submodule
module cells_good_leaf (a, b, y);
  input a;
  input b;
  output y;

  sg13g2_nand2_2 u_nand (.A(a), .B(b), .Y(y));
endmodule

module cells_good (clk, rst_n, scan_en, scan_in, a, b, q);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input a;
  input b;
  output q;
  wire y;
  wire \bus[3] ;

  cells_good_leaf u_leaf (.a(a), .b(b), .y(y));
  sg13g2_sdfrbpq_1 \u_hold[0] (.CLK(clk), .RESET_B(rst_n), .D(y), .SCD(scan_in), .SCE(scan_en), .Q(q));
  sg13g2_tiehi u_tie (.L_HI(\bus[3] ));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram ();
  sg13g2_fill_2 FILLER_0 ();
endmodule
