source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
read_db $result_dir/$stage.odb

# A routed stage is read with its tree and its extraction.
set spef $result_dir/$stage.spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_constraints 1
  read_spef $spef
  set parasitics "extracted parasitics of $stage"
} else {
  read_constraints 1
  estimate_parasitics -placement
  set parasitics "placement parasitics of $stage"
}

# STAGE REGISTERS
# Solver pipeline registers are named stage<k>_<what> within their unit, so
# an endpoint belongs to the unit that holds the register and to stage k.
set endpoints [get_pins -quiet {u_solver*/D}]
set worst {}
set worst_register {}
set counts {}
foreach end [find_timing_paths -to $endpoints -scenes slow -path_delay max -group_path_count [llength $endpoints] \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set register [file dirname [get_full_name [$end pin]]]
  if {![regexp {^(u_solver.*)[./]stage([0-9]+)_} $register -> unit index]} continue
  set slack [$end slack]
  set key [list [string map {\\ {}} $unit] $index]
  dict incr counts $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
    dict set worst_register $key [string map {\\ {}} $register]
  }
}
if {![dict size $worst]} { error "no solver register named stage<k>_<what> has a timed data input" }

# TABLE
set report [open $report_dir/${stage}_solver_slack.txt w]
puts $report [format "%-36s %5s %9s %12s  %s" unit stage endpoints "worst (ns)" "worst register"]
set slacks {}
foreach key [lsort -index 0 [lsort -index 1 -integer [dict keys $worst]]] {
  lassign $key unit index
  set slack [expr {[dict get $worst $key] * 1e9}]
  lappend slacks $slack
  puts $report [format "%-36s %5d %9d %12.3f  %s" $unit $index [dict get $counts $key] $slack [dict get $worst_register $key]]
}
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
puts $report ""
puts $report [format "worst stage %.3f ns, best stage %.3f ns, spread %.3f ns (target at most 1.5 ns): %s" \
  [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks] $spread [expr {$spread <= 1.5 ? "met" : "missed"}]]
puts $report "Setup slack at slow_1p08V_125C, [llength $slacks] stages, $parasitics."
close $report

if {$spread > 1.5} {
  puts "solver stage spread [format %.3f $spread] ns is over 1.5 ns"
  exit 1
}
