# CLOCKS
create_clock -name clk_core -period 8.138 [get_ports clk_core]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: scan shift is off, and the clock gates and reset
# synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# FRONT END AND DESPREADER
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set chip_inputs [get_ports {chip_data[*] chip_valid chip_slot}]
set_input_delay {*}$core_clock -max 3.7 $chip_inputs
set_input_delay {*}$core_clock -min 0.0 $chip_inputs
set eq_outputs [get_ports {eq_valid eq_user[*] eq_i[*] eq_q[*] eq_slot}]
set_output_delay {*}$core_clock -max 3.3 $eq_outputs
set_output_delay {*}$core_clock -min 0.0 $eq_outputs

# REGISTER PORT
set cfg_clock [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_clock -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_clock -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# SCAN PORTS
# The scan ports carry nothing in functional mode, but the chains run through
# functional registers. They get the front end's budgets against the clock of
# their chain, so that every path stays timed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 3.7 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 3.3 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_clock -max 3.7 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clock -max 3.3 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]

# REGISTER PORT CROSSINGS
source [file join [file dirname [info script]] crossings.tcl]

# RESETS
# rst_core_n asserts asynchronously and is released through the two-flop
# synchronizer u_reset_core. It also clears the register port's core-ready
# chain in clk_cfg. The bound keeps the release at the two stages of each
# chain within one cycle of each other, and hold has no meaning for an
# asynchronous input.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_cfg_n is released through u_reset_cfg and bounded the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]
