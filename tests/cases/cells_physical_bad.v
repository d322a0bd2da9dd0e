// Complete routed netlist whose physical cells include a barred delay cell
module cells_physical (a, y);
  input a;
  output y;
  wire net1;

  sg13g2_buf_2 u_buf (.A(a), .X(net1));
  sg13g2_buf_4 u_out (.A(net1), .X(y));
  sg13g2_antennanp ANTENNA_1 (.A(a));
  sg13g2_tiehi u_tie ();
  sg13g2_decap_4 DECAP_0 ();
  sg13g2_fill_1 FILLER_0_0 ();
  sg13g2_fill_8 FILLER_0_1 ();
  sg13g2_dlygate4sd3_1 FILLER_0_9 ();
endmodule
