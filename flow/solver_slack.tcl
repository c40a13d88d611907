source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
read_db $result_dir/$stage.odb

# PARASITICS
# SPEF_FILE names the parasitics to time with, which for the final layout is
# the sign-off's maximum-RC extraction. Without it a routed stage is read with
# the flow's own extraction and an earlier stage with placement estimates.
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {$spef eq "" && [file exists $result_dir/$stage.spef]} {
  set spef $result_dir/$stage.spef
}
set problems {}
if {$spef ne ""} {
  if {![file isfile $spef]} {
    puts "FAIL SPEF $spef is missing"
    puts "SOLVER SLACK FAIL"
    exit 1
  }
  set ::clock_tree_built 1
  read_constraints 1 [list read_spef $spef]

  set header [open $spef]
  set spef_date unknown
  set spef_unit unknown
  for {set line 0} {$line < 20 && [gets $header text] >= 0} {incr line} {
    regexp {^\*DATE\s+"([^"]*)"} $text -> spef_date
    regexp {^\*C_UNIT\s+(.*\S)} $text -> spef_unit
  }
  close $header
  set parasitics "[file normalize $spef] (written $spef_date, C_UNIT $spef_unit)"

  # A driver without parasitics counts only when its net has a load, since
  # unused inputs and SRAM outputs have no wire to extract.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    lappend problems "the parasitic annotation report was not understood"
  } else {
    set loaded {}
    foreach text [split $annotation \n] {
      set name [string trim $text]
      if {$name eq "" || [string match Found* $name]} continue
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
      }
    }
    if {[llength $loaded] || $partial} {
      lappend problems "[llength $loaded] loaded drivers ([join [lrange $loaded 0 4] {, }]) and $partial partly without parasitics"
    }
  }
} else {
  read_constraints 1 {estimate_parasitics -placement}
  set parasitics "placement estimates of $stage"
}

# SOLVER STAGES
# Every arithmetic stage of the solver RTL. The two butterflies serve both
# transforms. Registers are named stage<k>_<what> within their unit in the RTL.
set stages {
  u_solver.u_butterfly0 1 "butterfly 0 sum, difference, twiddle"
  u_solver.u_butterfly0 2 "butterfly 0 twiddle product"
  u_solver.u_butterfly0 3 "butterfly 0 rounding, saturation"
  u_solver.u_butterfly1 1 "butterfly 1 sum, difference, twiddle"
  u_solver.u_butterfly1 2 "butterfly 1 twiddle product"
  u_solver.u_butterfly1 3 "butterfly 1 rounding, saturation"
  u_solver.u_bin_unit   1 "squares"
  u_solver.u_bin_unit   2 "noise sum, normalization"
  u_solver.u_bin_unit   3 "seed table, Newton product"
  u_solver.u_bin_unit   4 "Newton correction, reciprocal"
  u_solver.u_bin_unit   5 "reciprocal sum, conjugate"
  u_solver.u_bin_unit   6 "conj(H) times R"
  u_solver.u_bin_unit   7 "weight sums, coarse shift"
  u_solver.u_bin_unit   8 "weight rounding, saturation"
  u_solver              1 "tap rounding, saturation"
}

# A register belongs to the stage that one of its RTL names gives. A stage
# register that drives a port of its unit can carry the port's name in the
# netlist, so the names come from the list of every flip-flop's aliases.
if {![info exists ::env(ALIAS_FILE)] || ![file isfile $::env(ALIAS_FILE)]} {
  puts "FAIL the register alias list is missing"
  puts "SOLVER SLACK FAIL"
  exit 1
}
set stage_of {}
set listing [open $::env(ALIAS_FILE)]
while {[gets $listing line] >= 0} {
  set aliases [lassign $line cell]
  set keys {}
  foreach alias $aliases {
    if {[regexp {^(u_solver.*?)\.stage([0-9]+)_} $alias -> unit index]} { lappend keys [list $unit $index] }
  }
  set keys [lsort -unique $keys]
  if {[llength $keys] > 1} { lappend problems "$cell has names of several stages: $aliases" }
  if {[llength $keys]} { dict set stage_of $cell [lindex $keys 0] }
}
close $listing
if {![dict size $stage_of]} { lappend problems "no register of the alias list is a solver stage register" }

proc stage_key {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set cell [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[dict exists $::stage_of $cell]} { return [dict get $::stage_of $cell] }
  return ""
}

set registers {}
set endpoints {}
foreach pin [get_pins -quiet */D] {
  set key [stage_key $pin]
  if {$key eq ""} continue
  dict incr registers $key
  lappend endpoints $pin
}
if {[llength $endpoints] != [dict size $stage_of]} {
  lappend problems "[dict size $stage_of] stage registers listed, [llength $endpoints] found in the netlist"
}
foreach key [dict keys $registers] {
  set listed 0
  foreach {unit index what} $stages {
    if {$key eq [list $unit $index]} { set listed 1 }
  }
  if {!$listed} { lappend problems "stage [lindex $key 1] of [lindex $key 0] is not in the stage list" }
}

# TIMED ENDPOINTS
set worst {}
set worst_endpoint {}
set timed {}
set timed_pins {}
if {[llength $endpoints]} {
  foreach path [find_timing_paths -to $endpoints -scenes slow -path_delay max -group_path_count [llength $endpoints] \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [string map {\\ {}} [get_full_name [$path pin]]]
    dict set timed_pins $pin 1
    set key [stage_key [$path pin]]
    set slack [expr {[$path slack] * 1e9}]
    dict incr timed $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
      dict set worst_endpoint $key $pin
    }
  }
}

# A register without a timed path is accepted only when a tie cell drives it
set tied {}
set untimed {}
foreach pin $endpoints {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[dict exists $timed_pins $name]} continue
  set key [stage_key $pin]
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
    dict incr tied $key
  } else {
    dict lappend untimed $key $name
  }
}

# TABLE
set report [open $report_dir/${stage}_solver_slack.txt w]
puts $report [format "%-22s %5s  %-37s %9s %6s %4s %10s  %s" unit stage step registers timed tied "slack (ns)" "worst endpoint"]
set slacks {}
foreach {unit index what} $stages {
  set key [list $unit $index]
  set count [expr {[dict exists $registers $key] ? [dict get $registers $key] : 0}]
  set timed_count [expr {[dict exists $timed $key] ? [dict get $timed $key] : 0}]
  set tied_count [expr {[dict exists $tied $key] ? [dict get $tied $key] : 0}]
  if {$timed_count == 0} {
    puts $report [format "%-22s %5d  %-37s %9d %6d %4d %10s  %s" $unit $index $what $count 0 $tied_count "none" "-"]
    lappend problems "stage $index of $unit ($what) has [expr {$count ? "no timed endpoint" : "no register"}]"
    continue
  }
  if {[dict exists $untimed $key]} {
    set names [dict get $untimed $key]
    lappend problems "stage $index of $unit has [llength $names] registers without a timed path, first [lindex $names 0]"
  }
  set slack [dict get $worst $key]
  lappend slacks $slack
  puts $report [format "%-22s %5d  %-37s %9d %6d %4d %10.3f  %s" $unit $index $what $count $timed_count $tied_count \
    $slack [dict get $worst_endpoint $key]]
}
puts $report ""
if {[llength $slacks]} {
  set low [tcl::mathfunc::min {*}$slacks]
  set high [tcl::mathfunc::max {*}$slacks]
  set spread [expr {$high - $low}]
  puts $report [format "worst stage %.3f ns, best stage %.3f ns, spread %.3f ns against at most 1.5 ns" $low $high $spread]
  if {$spread > 1.5} { lappend problems [format "spread %.3f ns is over 1.5 ns" $spread] }
}
puts $report "Setup slack at slow_1p08V_125C with the SDC's derates, [llength $slacks] of [expr {[llength $stages] / 3}] stages timed."
puts $report "Parasitics: $parasitics."
foreach text $problems { puts $report "FAIL $text" }
set verdict [expr {[llength $problems] ? "SOLVER SLACK FAIL" : "SOLVER SLACK PASS"}]
puts $report $verdict
close $report

foreach text $problems { puts "FAIL $text" }
puts $verdict
if {[llength $problems]} { exit 1 }
