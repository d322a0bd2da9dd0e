// Three cells of a planned spare group of seventeen
module handoff_spares (clk, scan_en, \scan_in[0] );
  input clk;
  input scan_en;
  input \scan_in[0] ;
  wire spare_g00_lo0;

  sg13g2_inv_2 spare_g00_inv0 (.A(spare_g00_lo0));
  sg13g2_tielo spare_g00_lo0 (.L_LO(spare_g00_lo0));
  sg13g2_sdfrbpq_1 spare_g00_ff0 (.CLK(clk), .D(spare_g00_lo0), .SCE(scan_en), .SCD(\scan_in[0] ));
endmodule
