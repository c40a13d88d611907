source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/reroute.tcl
set_thread_count 8

set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
read_db $result_dir/$input.odb
set ::clock_tree_built 1
read_constraints 0 [list read_spef $result_dir/$input.spef]
set_dont_use $dont_use_cells

# REPAIR ON THE ROUTED LAYOUT
# Hold is repaired here, setup by sizing, and the few nets whose slew the
# detailed routes raised over the limit. A general repair_design on the
# routed layout doubled the worst SRAM input slew, because its new buffers
# have no wires until they are routed and were sized on wrong loads. Nets whose pins were added, moved
# or resized lose their wires, and the router connects them again.
set block [ord::get_db_block]
set before [net_pins $block]
global_route -start_incremental

# SLEW ECO
# A net goes round the tap store or along an SRAM's pin strip when its global
# route went over it, so its extracted slew can exceed what global route
# showed (2.82 ns against 2.51 ns on a tap select bit driven by a NAND3,
# 0.63 ns against 0.595 ns on SRAM write data). Every net whose slew on the
# extracted layout is within the margin of its limit gets a strong driver: a
# buffer is upsized, any other driver gets a buffer beside it. The margin
# covers the 12 % that sign-off's maximum RC adds.
proc slew_limit {iterm} {
  global sram_slew_limit cell_slew_limit
  if {[[[$iterm getInst] getMaster] isBlock]} { return $sram_slew_limit }
  return $cell_slew_limit
}
set eco_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew * (1.0 + $eco_slew_margin / 100.0) > [slew_limit $iterm]} {
      lappend eco_nets $net
      break
    }
  }
}
set eco_lines {}
foreach net $eco_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    replace_cell [get_cells [$inst getName]] $eco_buffer
    lappend eco_lines "[$net getName]: $master [$inst getName] upsized to $eco_buffer"
  } else {
    lassign [$inst getLocation] x y
    set index [llength $eco_lines]
    insert_buffer -buffer_cell $eco_buffer -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    lappend eco_lines "[$net getName]: $eco_buffer added after $master [$inst getName]"
  }
}

# SETUP AND HOLD
# Setup is repaired by sizing and pin swaps only, which keep every net, with
# a margin for maximum RC. Hold delay cells go in last.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
set rerouted [unroute_changed $block $before]

# MARKED NETS
# The router can end a stage with a few shorts over the tap store, where
# signals cross on TopMetal1 between the supply straps. The signal nets named
# in the input stage's marker report lose their wires and are routed afresh.
set marked_nets {}
set marker_report $report_dir/${input}_drc.rpt
if {[file exists $marker_report]} {
  set file [open $marker_report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $marked_nets [$net getName]] >= 0} continue
      lappend marked_nets [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  close $file
}
puts "marked nets routed again: [llength $marked_nets]"
global_route -end_incremental

lassign [route_again $output $rerouted] markers antenna_nets

write_db $result_dir/$output.odb

# EXTRACTION
# Extraction rewrites the wires and drops the router's patches, so it runs
# only once the database is written.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/$output.spef
read_spef $result_dir/$output.spef
write_stage_report $output "extracted, nominal rules at both corners" [list \
  "slew ECO on [llength $eco_lines] nets" {*}$eco_lines "$rerouted nets routed again" \
  "[llength $marked_nets] nets with router markers routed again" \
  "router markers $markers" "antenna nets $antenna_nets"]
