source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/macro_obstructions.tcl
set_thread_count 8

read_db $result_dir/11_fill.odb
set ::clock_tree_built 1

# SIGN-OFF PARASITICS
# The sign-off extracts with the kit's nominal rules and forms its slow and
# fast corners by scaling every capacitance by 1.12 and 0.88. The route
# repair stage's extraction, scaled the same way, gave the sign-off's own
# slack on release 1.1's first routed layout to the picosecond, so the ECO
# times each corner as the sign-off does. Fill changed no wire, so that
# extraction still holds.
proc scaled_spef {factor name} {
  global result_dir
  exec python3 [file dirname [info script]]/scale_spef.py $factor $result_dir/10_route_repair.spef $result_dir/$name
  return $result_dir/$name
}
read_constraints 0 {
  read_spef -corner slow [scaled_spef 1.12 12_eco_max_rc.spef]
  read_spef -corner fast [scaled_spef 0.88 12_eco_min_rc.spef]
}
set_dont_use $dont_use_cells
set before_slack [list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

# REPAIR
# Cells are resized and hold delays added with fill taken out, and only the
# nets whose pins changed or moved are routed again.
set block [ord::get_db_block]
remove_fillers
set obstructions [add_macro_obstructions $block]
set before [net_pins $block]
global_route -start_incremental

# CAPACITANCE AND SLEW
# A hold delay cell can meet its 300 fF limit at nominal RC and break it at
# maximum RC (hold30559 of the first four-lane sign-off, 317 fF). Every driver
# over its limit at the sign-off corners gets a buffer beside it, which takes
# its load and keeps its delay.
# Slew is taken at the same corners. Route repair's slew step works at
# nominal RC with a margin, and a buf_2 that drives the same data bit to both
# halves of bank 3, 500 um apart, passed it and reached 0.645 ns against the
# SRAM's 0.595 ns at maximum RC (first P20 sign-off). A buffer over its
# limit is upsized, any other driver gets a buffer beside it.
proc violators {kind} {
  sta::redirect_string_begin
  report_check_types -max_$kind -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(max capacitance|max slew|Pin +Limit +(Cap|Slew) +Slack|-+|\s*)$} $line]} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $line - pin]} {
      error "$kind report: unparsed line '$line'"
    }
    lappend pins $pin
  }
  return $pins
}
proc violating_iterm {kind pin} {
  set found [get_pins -quiet $pin]
  if {$found eq ""} { set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]] }
  if {$found eq ""} { error "$kind report: no pin $pin" }
  return [sta::sta_to_db_pin $found]
}

set cap_lines {}
foreach pin [violators capacitance] {
  set iterm [violating_iterm capacitance $pin]
  set inst [$iterm getInst]
  set net_name [[$iterm getNet] getName]
  lassign [$inst getLocation] x y
  set index [llength $cap_lines]
  insert_buffer -buffer_cell $eco_buffer -net [get_nets $net_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_cap_$index -net_name eco_cap_net_$index
  lappend cap_lines "$net_name: $eco_buffer added after [[$inst getMaster] getName] [$inst getName]"
}

set slew_lines {}
set slew_nets {}
foreach pin [violators slew] {
  set net [[violating_iterm slew $pin] getNet]
  if {$net ni $slew_nets} { lappend slew_nets $net }
}
foreach net $slew_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "slew report: [$net getName] has no driver" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] && $master ne $eco_buffer} {
    replace_cell [get_cells [$inst getName]] $eco_buffer
    lappend slew_lines "[$net getName]: $master [$inst getName] upsized to $eco_buffer"
  } else {
    lassign [$inst getLocation] x y
    set index [llength $slew_lines]
    insert_buffer -buffer_cell $eco_buffer -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    lappend slew_lines "[$net getName]: $eco_buffer added after $master [$inst getName]"
  }
}

# SOLVER STAGE BALANCE
# Every solver stage must end within 1.5 ns of slack of the others. At two
# lanes the first P21 layout had butterfly 1's twiddle product at 2.155 ns,
# 0.67 ns above the same stage of butterfly 0, and the squares at 0.385 ns.
# The registers of every stage that lies more than solver_balance below the
# best stage get that much more setup uncertainty for one sizing round, so
# that the repair lifts them to the floor, and then the SDC's value again.
# The stages come from the register alias list, as in the solver table.
set eco_margin 0.1                    ;# ns, setup and hold against the sign-off corners
set solver_balance 1.3                ;# ns, floor below the best stage (limit 1.5 ns)
set core_setup_uncertainty 0.25       ;# ns, clk_core setup uncertainty of constraints/func.sdc
set stage_of {}
set listing [open $::env(ALIAS_FILE)]
while {[gets $listing line] >= 0} {
  set aliases [lassign $line cell]
  foreach alias $aliases {
    if {[regexp {^(u_solver.*?)\.stage([0-9]+)_} $alias -> unit index]} {
      dict set stage_of $cell [list $unit $index]
      break
    }
  }
}
close $listing

# Worst slack and endpoint of each stage
proc stage_slacks {} {
  set worst {}
  dict for {cell key} $::stage_of {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $cell]/D]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} continue
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $pin]
    }
  }
  return $worst
}
proc slack_range {stages} {
  set slacks {}
  dict for {key entry} $stages { lappend slacks [lindex $entry 0] }
  list [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]
}

set stages [stage_slacks]
if {[dict size $stages] == 0} { error "no solver stage register found from $::env(ALIAS_FILE)" }
set floor [expr {[lindex [slack_range $stages] 1] - $solver_balance}]
set low_clocks {}
dict for {cell key} $stage_of {
  if {[dict exists $stages $key] && [lindex [dict get $stages $key] 0] < $floor} {
    lappend low_clocks [get_pins [string map {[ \\[ ] \\]} $cell]/CLK]
  }
}
set balance_lines [list [format "solver stages %.3f to %.3f ns, floor %.3f ns, %d registers below it" \
  {*}[slack_range $stages] $floor [llength $low_clocks]]]
if {[llength $low_clocks]} {
  set_clock_uncertainty -setup [expr {$core_setup_uncertainty + $floor - $eco_margin}] $low_clocks
  repair_timing -setup -setup_margin $eco_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  unset_clock_uncertainty -setup $low_clocks
  lappend balance_lines [format "after sizing %.3f to %.3f ns" {*}[slack_range [stage_slacks]]]
}

# Sizing cannot drive a long wire from a gate that has no larger size, such
# as the nand3_1 that took 0.56 ns into 44 fF on the normalization stage's
# worst path. The repair's own buffering stopped with RSZ-0074 there, so the
# slowest output on the worst path of each stage still below the floor gets
# a buffer beside it, or is upsized if it is a buffer, as in the slew ECO.
# Each round takes the stage's new worst path.
set rebuffer_slew 0.25                ;# ns, least output slew worth a buffer
set rebuffer_rounds 6
set solver_index 0
for {set round 0} {$round < $rebuffer_rounds} {incr round} {
  dict for {key entry} [stage_slacks] {
    lassign $entry slack endpoint
    if {$slack >= $floor} continue
    set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
    set slowest ""
    set slowest_slew $rebuffer_slew
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(sg13g2_(sdf|df|dl|slgcp|lgcp)|RM_)} $master]} break
      set slew [get_property $pin slew_max]
      if {$slew > $slowest_slew} {
        set slowest $pin
        set slowest_slew $slew
      }
    }
    if {$slowest eq ""} continue
    set inst [[sta::sta_to_db_pin $slowest] getInst]
    set master [[$inst getMaster] getName]
    set net_name [get_full_name [get_nets -of_objects $slowest]]
    if {[string match sg13g2_buf_* $master] && $master ne $eco_buffer} {
      replace_cell [get_cells [$inst getName]] $eco_buffer
      lappend balance_lines "$net_name: $master [$inst getName] upsized to $eco_buffer"
    } else {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $eco_buffer -net [get_nets $net_name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_solver_$solver_index -net_name eco_solver_net_$solver_index
      incr solver_index
      lappend balance_lines "$net_name: $eco_buffer added after $master [$inst getName]"
    }
  }
}
lappend balance_lines [format "after buffering %.3f to %.3f ns" {*}[slack_range [stage_slacks]]]

# The buffers change the loads, so the sizing round runs once more
if {[llength $low_clocks]} {
  set_clock_uncertainty -setup [expr {$core_setup_uncertainty + $floor - $eco_margin}] $low_clocks
  repair_timing -setup -setup_margin $eco_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  unset_clock_uncertainty -setup $low_clocks
  lappend balance_lines [format "after sizing again %.3f to %.3f ns" {*}[slack_range [stage_slacks]]]
}

# SETUP AND HOLD
repair_timing -setup -setup_margin $eco_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $eco_margin -verbose
detailed_placement
set rerouted [unroute_changed $block $before]
global_route -end_incremental
lassign [route_again 12_eco $rerouted] markers antenna_nets
set obstructions_removed [remove_macro_obstructions $block]

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $result_dir/12_eco.odb

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/12_eco.spef
exec python3 [file dirname [info script]]/scale_spef.py 1.12 $result_dir/12_eco.spef $result_dir/12_eco_max_rc.spef
exec python3 [file dirname [info script]]/scale_spef.py 0.88 $result_dir/12_eco.spef $result_dir/12_eco_min_rc.spef
read_spef -corner slow $result_dir/12_eco_max_rc.spef
read_spef -corner fast $result_dir/12_eco_min_rc.spef
write_stage_report 12_eco "extracted, nominal rules scaled to the sign-off's maximum and minimum RC" [list \
  [format "before the ECO: slow setup WNS %.3f ns, fast hold WNS %.3f ns, slow hold WNS %.3f ns" {*}$before_slack] \
  "capacitance ECO on [llength $cap_lines] nets" {*}$cap_lines \
  "slew ECO on [llength $slew_lines] nets" {*}$slew_lines \
  "$rerouted nets routed again" "router markers $markers" "antenna nets $antenna_nets" \
  "SRAM routing obstructions $obstructions while routing, $obstructions_removed removed after it" \
  {*}$balance_lines]
