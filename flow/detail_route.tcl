source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl
set_thread_count 8

read_db $result_dir/8_global_route.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

# MACROS
# The detailed router also takes the layers next to a guide. Nets that cross
# the tap store on TopMetal1 were run on Metal4 through the gaps of its
# obstructions, where about 100 shorts and spacing markers stayed. Metal2 to
# Metal4 are blocked over every SRAM while this stage routes, apart from a
# strip along the pin edge, and the blockages go before the database is
# written.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($macro_pin_strip * $dbu)}]
set obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  lassign [[$inst findITerm A_CLK] getAvgXY] -> pin_x pin_y
  if {$pin_y - $y1 < $y2 - $pin_y} {
    incr y1 $strip
  } else {
    incr y2 -$strip
  }
  foreach layer $macro_blocked_layers {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y1 [$box xMax] $y2]
  }
}

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set route_args [list -output_drc $report_dir/9_detail_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round of diodes needs another pass of the router over the changed nets.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas $diode_cell -iterations 1
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $report_dir/9_detail_route_antennas.txt]
set markers [drt::detailed_route_num_drvs]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/9_detail_route.spef
read_spef $result_dir/9_detail_route.spef
write_stage_report 9_detail_route "extracted, nominal rules at both corners" [list \
  "router markers $markers" "antenna nets $antenna_nets"]
write_db $result_dir/9_detail_route.odb
