# Bad constraints for the CI placement checks: out_y has no output delay and out_z does not exist
create_clock -name clk -period 8.68 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports in_a]
set_output_delay 1.0 -clock clk [get_ports out_z]
