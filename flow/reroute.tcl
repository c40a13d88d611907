# ROUTING AGAIN ON A ROUTED LAYOUT
# Shared by the route repair and ECO stages. A stage records every net's pins
# before it edits the layout, removes the wires of each net whose pins were
# added, moved or resized, and lets the detailed router connect those nets
# again, with up to three rounds of antenna repair.

# Every signal net's pins: instance, master, pin, location and orientation.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Removes the wires of every net whose pins differ from those in before and
# returns the number of such nets.
proc unroute_changed {block before} {
  set changed 0
  dict for {name terms} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  return $changed
}

# Routes the unrouted nets when there are any, repairs antennas, and returns
# the router's marker count ("unchanged" when nothing was routed) and the
# number of nets that still break an antenna rule.
proc route_again {output rerouted} {
  global report_dir min_routing_layer max_routing_layer diode_cell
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
  return [list $markers $antenna_nets]
}
