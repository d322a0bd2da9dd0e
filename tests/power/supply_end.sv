// End of the main bench's run, for the activity window of a netlist run

module supply_end;
  final $display("SUPPLY END %0.4f ns", $realtime);
endmodule

bind lpc_tb supply_end u_supply_end ();
