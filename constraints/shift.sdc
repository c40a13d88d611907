# CLOCKS
# The tester shifts both domains at 25 MHz from the same ports.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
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
# Shift mode: every flip-flop takes its scan input, every clock gate is open
# and both resets come straight from their pins, which the tester holds
# inactive while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_cfg_n]

# PORT LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN PORTS
# Chains 0 to 6 shift on clk_core and chain 7 on clk_cfg.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# The functional ports keep their budgets in shift mode, because the timer
# does not drop a data input that scan_en deselects.
set chip_inputs [get_ports {chip_data[*] chip_valid chip_slot}]
set_input_delay {*}$core_clock -max 3.7 $chip_inputs
set_input_delay {*}$core_clock -min 0.0 $chip_inputs
set eq_outputs [get_ports {eq_valid eq_user[*] eq_i[*] eq_q[*] eq_slot}]
set_output_delay {*}$core_clock -max 3.3 $eq_outputs
set_output_delay {*}$core_clock -min 0.0 $eq_outputs
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_clock -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_clock -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# REGISTER PORT CROSSINGS
# The same timer behaviour keeps the functional crossings timed here, so they
# keep their functional bounds.
source [file join [file dirname [info script]] crossings.tcl]
