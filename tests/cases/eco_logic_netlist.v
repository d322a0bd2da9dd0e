module eco_logic_case (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  sg13g2_nand2_2 u_nand (.A(a), .B(b), .Y(n1));
  sg13g2_inv_2 u_inv (.A(n1), .Y(y));
endmodule
