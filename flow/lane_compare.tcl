source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl

set stage $::env(STAGE)
read_db $result_dir/$stage.odb
read_constraints 1
if {[string match *global_route* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# TAP STORE CROSSINGS
# A net crosses the tap store when its pins lie both north and south of it
# within the store's width.
set store ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tap_store[./](u_sram[./])?u_sram$} [$inst getName]]} { set store $inst }
}
if {$store eq ""} { error "no tap store" }
set box [$store getBBox]
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set north 0
  set south 0
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPlaced]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found || $x < [$box xMin] || $x > [$box xMax]} continue
    if {$y >= [$box yMax]} { set north 1 }
    if {$y <= [$box yMin]} { set south 1 }
  }
  if {$north && $south} { lappend crossing [$net getName] }
}

# LANE EXTENTS
set extents {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_fir\.gen_lane\[(\d+)\]} $name -> lane]} continue
  set inst_box [$inst getBBox]
  if {![dict exists $extents $lane]} {
    dict set extents $lane [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax] 0]
  }
  lassign [dict get $extents $lane] x1 y1 x2 y2 count
  dict set extents $lane [list [expr {min($x1, [$inst_box xMin])}] [expr {min($y1, [$inst_box yMin])}] \
    [expr {max($x2, [$inst_box xMax])}] [expr {max($y2, [$inst_box yMax])}] [incr count]]
}

sta::redirect_file_begin $report_dir/${stage}_lane_compare.txt
puts [format "setup WNS %.3f ns, TNS %.2f ns at the slow corner" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts "[llength $crossing] signal nets cross the tap store"
foreach name [lrange [lsort $crossing] 0 29] { puts "  $name" }
puts "lane extents (named cells)"
dict for {lane extent} [lsort -stride 2 -integer -index 0 $extents] {
  lassign $extent x1 y1 x2 y2 count
  puts [format "  lane %d  %5d cells  x %7.1f to %7.1f  y %7.1f to %7.1f um" $lane $count \
    [expr {$x1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y1 / $dbu}] [expr {$y2 / $dbu}]]
}
puts ""
puts "WORST 20 SETUP ENDPOINTS, SLOW CORNER"
report_checks -path_delay max -scenes slow -path_group clk_core -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -path_group clk_core -fields {slew cap fanout}
sta::redirect_file_end
