source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/macro_obstructions.tcl
set_thread_count 8

read_db $result_dir/7_clock_tree.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells

# LAYERS
# Signals stay between Metal2 and TopMetal1, because TopMetal2 belongs to the
# chip grid. Metal2 and Metal3 lose the most capacity to pin access, so the
# router keeps most of their tracks in reserve and settles congestion higher
# up.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# MACROS
set block [ord::get_db_block]
add_macro_obstructions $block

# GLOBAL ROUTE
# The total overflow is read from the router's own report. On overflow the
# database is written before the run stops, so that the congestion map can be
# read.
proc route_with_overflow {args} {
  utl::teeStringBegin
  global_route {*}$args
  set log [utl::teeStringEnd]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log]
  if {![llength $totals]} {
    error "no overflow total in the global router's report"
  }
  set overflow [lindex $totals end]
  if {$overflow > 0} {
    write_db $::result_dir/8_global_route_failed.odb
    error "global routing left an overflow of $overflow"
  }
  return $overflow
}

set overflow [route_with_overflow -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $report_dir/8_global_route_congestion.rpt]

# ANTENNAS
repair_antennas $diode_cell -iterations 5 -ratio_margin 20

# REPAIR
# Slew and hold are repaired once more on the global route's wires, after the
# antenna repair has changed them. This is the last slew repair, because
# buffers that repair adds on a routed layout get no wires until they are
# routed, and a second repair there doubled the worst slew. Detailed routes
# came out up to 13 % over the slew that the global routes gave (SRAM write
# data, and nets that go round the tap store), and sign-off reads maximum RC,
# 12 % over nominal, so the margins are wide. Setup reads about 0.6 ns too
# pessimistic here and is left to the margin that the clock tree stage kept.
# scan_mode is held by case analysis, under which repair leaves its net
# alone, yet its port buffer drives every clock gate and reset select.
read_constraints 0 {estimate_parasitics -global_routing}
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
set_case_analysis 0 [get_ports scan_mode]
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
set overflow [route_with_overflow -end_incremental -allow_congestion -verbose \
  -congestion_report_file $report_dir/8_global_route_congestion_repair.rpt]
check_placement -verbose
global_connect

# Nets that the repair rebuffered are checked again.
if {[check_antennas] > 0} {
  repair_antennas $diode_cell -iterations 5 -ratio_margin 20
  check_placement -verbose
  global_connect
}
set antenna_nets [check_antennas -report_file $report_dir/8_global_route_antennas.txt]

estimate_parasitics -global_routing
write_stage_report 8_global_route "global route estimate" [list \
  "global route overflow $overflow" "antenna nets after repair $antenna_nets"]
write_guides $result_dir/8_global_route.guide
write_db $result_dir/8_global_route.odb
