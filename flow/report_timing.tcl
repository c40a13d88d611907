source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
read_db $result_dir/$stage.odb
read_constraints 1
estimate_parasitics -placement

set report $report_dir/${stage}_timing.txt
set summary {}
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  lappend summary [format "%-5s setup WNS %8.3f ns  TNS %10.2f ns  hold WNS %8.3f ns" $corner $setup $tns $hold]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {cells 0 flops 0 buffers 0 macros 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[$inst findITerm SCD] ne "NULL"} { dict incr counts flops }
  if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
lappend summary [format "cells %d (%d flip-flops, %d buffers and delay cells), %d macros" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts macros]]
lappend summary [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f %% of the core" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

sta::redirect_file_begin $report
puts "SUMMARY"
puts [join $summary \n]
puts ""
report_design_area
puts ""
puts "SETUP, SLOW CORNER"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
puts "HOLD, FAST CORNER"
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
puts "HOLD, SLOW CORNER"
report_checks -path_delay min -scenes slow -group_path_count 3 -format end
puts "ELECTRICAL"
report_check_types -max_slew -max_capacitance -max_fanout
puts "CONSTRAINTS"
check_setup -verbose
sta::redirect_file_end
puts [join $summary \n]
