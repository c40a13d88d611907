source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl
set_thread_count 8

read_db $result_dir/12_eco.odb

# NET NAMES
# A net named like a cell cannot be written as Verilog, and a '$' in a net
# name is not resolved in the SPEF's coupling nodes, so such nets are renamed
# before the views are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set new_name [string map {$ _} $name]
  if {[$block findInst $name] ne "NULL"} { append new_name _net }
  if {$new_name eq $name} continue
  if {[$block findNet $new_name] ne "NULL"} { error "net $name cannot be renamed to $new_name, which exists" }
  $net rename $new_name
  incr renamed
}
puts "renamed $renamed nets"

# VIEWS
global_connect
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $fill_cells $result_dir/final.v

# CHECKS
set antenna_nets [check_antennas -report_file $report_dir/final_antennas.txt]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/final.spef
set ::clock_tree_built 1
read_constraints 0 [list read_spef $result_dir/final.spef]
write_stage_report final "extracted, nominal rules at both corners" [list \
  "antenna nets $antenna_nets"]
