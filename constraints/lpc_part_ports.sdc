# lpc_part port budgets, shared by both modes

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine inputs
# Every input is launched by a top register and arrives 4.0 ns after the clock, including the
# synchronized reset, whose release is timed as recovery and removal
set spine_inputs [get_ports {rst_n smp_* seg_* ctl_* scan_in*}]
set_input_delay {*}$outside -max 4.0 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs

# Spine outputs
set spine_outputs [get_ports {res_* scan_out*}]
set_output_delay {*}$outside -max 4.0 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs
