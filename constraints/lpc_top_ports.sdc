# lpc_top interfaces, shared by both modes

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at each domain's registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Receiver front-end samples
set_input_delay {*}$clk_outside -max 3.5 [get_ports {rx_*}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {rx_*}]

# Probe to the modulator driver
set_output_delay {*}$clk_outside -max 3.5 [get_ports {probe_*}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {probe_*}]

# Span records to the host
set_input_delay {*}$clk_outside -max 4.3 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 4.3 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

# APB3 on pclk
set_input_delay {*}$pclk_outside -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$pclk_outside -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains by domain
# The last chain shifts on pclk and all others on clk, so each end is timed against its own
# clock. lpc_top has 20 chains, and the 32-repeater top sets scan_chains to 12 before it
# sources this file.
if {![info exists scan_chains]} {
    set scan_chains 20
}
set pclk_chain [expr {$scan_chains - 1}]
set clk_chains {}
set clk_chain_outs {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
    lappend clk_chains "scan_in\[$chain\]"
    lappend clk_chain_outs "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_chains]
set clk_scan_out [get_ports $clk_chain_outs]
set pclk_scan_in [get_ports "scan_in\[$pclk_chain\]"]
set pclk_scan_out [get_ports "scan_out\[$pclk_chain\]"]

# Clock domain crossings
# APB requests reach clk and their acknowledges reach pclk through two-flop synchronizers, and
# the address, data and read data beside them are held while the handshake is busy. Bound every
# register-to-register crossing to one functional clk period (crossing_bound), in both modes, so that the held
# words settle before the synchronized strobe that qualifies them, and drop the hold check, which
# has no meaning between unrelated clocks. Ports are left out because scan_en is timed against
# both clocks in shift.
set clk_registers [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from $clk_registers -to $pclk_registers
set_max_delay $crossing_bound -ignore_clock_latency -from $pclk_registers -to $clk_registers
set_false_path -hold -from $clk_registers -to $pclk_registers
set_false_path -hold -from $pclk_registers -to $clk_registers
