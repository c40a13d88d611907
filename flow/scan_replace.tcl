source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl

read_db $result_dir/2_floorplan.odb

# MUX-D SCAN FLIP-FLOPS
# This must run before the power grid, because scan_replace stops on a
# database that has one. The chains are stitched by location after global
# placement.
scan_replace

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  $enable connect $scan_enable
  incr flops
}

# UTILIZATION AT START
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set report [open $report_dir/scan_netlist.txt w]
puts $report [format "scan flip-flops  %d" $flops]
puts $report [format "cells            %d, %.0f um2" $cells $cell_area]
puts $report [format "macros           %.0f um2" $macro_area]
puts $report [format "core             %.0f um2" $core_area]
puts $report [format "utilization      %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# The die that would give the target utilization for this netlist, with the
# floorplan's margins and aspect: rows of 3.78 um, sites of 0.48 um.
set die_box [$block getDieArea]
set margin_x [expr {([$core xMin] - [$die_box xMin]) / double($dbu)}]
set margin_y [expr {([$core yMin] - [$die_box yMin]) / double($dbu)}]
set needed [expr {100.0 * ($cell_area + $macro_area) / $target_utilization}]
set a $die_aspect
set b [expr {-2.0 * ($margin_x + $die_aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {round(($height - 2.0 * $margin_y) / 3.78)}]
set height [expr {2.0 * $margin_y + $rows * 3.78}]
set width [expr {round($die_aspect * $height / 0.48) * 0.48}]
puts $report [format "die for %.0f %%   %.2f x %.2f um (%d rows)" $target_utilization $width $height $rows]
close $report

write_db $result_dir/3_scan.odb
