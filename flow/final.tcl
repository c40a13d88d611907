source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl
set_thread_count 8

read_db $result_dir/10_fill.odb
set ::clock_tree_built 1
read_constraints

# VIEWS
global_connect
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $fill_cells $result_dir/final.v

# CHECKS
drt::check_drc -output_file $report_dir/final_drc.rpt
set markers [llength [regexp -all -inline -line {^\s*violation type} [read [open $report_dir/final_drc.rpt]]]]
set antenna_nets [check_antennas -report_file $report_dir/final_antennas.txt]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/final.spef
read_spef $result_dir/final.spef
write_stage_report final "extracted, nominal rules at both corners" [list \
  "router markers after fill $markers" "antenna nets $antenna_nets"]
