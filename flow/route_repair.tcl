source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl
set_thread_count 8

set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
read_db $result_dir/$input.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
read_spef $result_dir/$input.spef

# HOLD REPAIR ON THE ROUTED LAYOUT
# Only hold is repaired here. Slew and capacitance were repaired at global
# route with margins that cover detailed routing and maximum RC, and a
# repair_design on the routed layout doubled the worst SRAM input slew,
# because its new buffers have no parasitics until they are routed. Nets whose
# pins were added or moved lose their wires, and the router connects them
# again.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set block [ord::get_db_block]
set before [net_pins $block]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
set rerouted 0
dict for {name terms} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental

if {$rerouted} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set route_args [list -output_drc $report_dir/${output}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas $diode_cell -iterations 1
    detailed_route {*}$route_args
  }
}
set antenna_nets [check_antennas -report_file $report_dir/${output}_antennas.txt]
set markers [expr {$rerouted ? [drt::detailed_route_num_drvs] : "unchanged"}]

write_db $result_dir/$output.odb

# EXTRACTION
# Extraction rewrites the wires and drops the router's patches, so it runs
# only once the database is written.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/$output.spef
read_spef $result_dir/$output.spef
write_stage_report $output "extracted, nominal rules at both corners" [list \
  "$rerouted nets routed again" \
  "router markers $markers" "antenna nets $antenna_nets"]
