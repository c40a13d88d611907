source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set failures 0

proc verdict {passed what {details {}}} {
  if {$passed} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    foreach line [lrange $details 0 19] { puts "     $line" }
    if {[llength $details] > 20} { puts "     and [expr {[llength $details] - 20}] more" }
    incr ::failures
  }
}

read_db $result_dir/$stage.odb

# QUERIES THAT MATCH NOTHING
# While the SDC is read, every pattern of every object query must find
# something, and every path exception is recorded for the path check below.
# The wrappers end in tailcall because OpenSTA reads the calling command of
# each frame as a list to report the SDC line. This check and the path check
# below failed on the first synthesis of the full RTL, whose register port
# did not yet hold the echo synchronizer that the constraints name.
set unmatched {}
proc strict_query {command args} {
  set flags {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend flags $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [unchecked_$command {*}$flags -quiet $pattern]] == 0} {
      lappend ::unmatched "$command $pattern"
    }
  }
  tailcall unchecked_$command {*}$args
}
foreach command {get_cells get_pins get_ports get_nets get_clocks} {
  rename ::$command ::unchecked_$command
  interp alias {} ::$command {} strict_query $command
}

set exceptions {}
foreach command {set_max_delay set_false_path set_multicycle_path} {
  rename ::$command ::recorded_$command
  proc ::$command {args} "lappend ::exceptions \[list $command \$args\]; tailcall recorded_$command {*}\$args"
}

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement
verdict [expr {[llength $unmatched] == 0}] "$mode: every query in the constraints matches" $unmatched

# EXCEPTIONS WITHOUT A PATH
# Every exception must cover at least one path between its points. A hold
# cut is judged by the setup path between the same points.
set pathless {}
foreach exception $exceptions {
  lassign $exception command words
  set query {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
      lappend query $word [lindex $words [incr index]]
    }
  }
  if {[catch {find_timing_paths {*}$query -path_delay max -group_path_count 1 -unconstrained} found]} {
    set found {}
  }
  if {[llength $found] == 0} {
    set text {}
    foreach word $words {
      set names {}
      foreach object $word {
        if {[catch {get_full_name $object} name]} { set name $object }
        lappend names $name
      }
      lappend text [join $names]
    }
    lappend pathless "$command [string range [join $text] 0 150]"
  }
}
verdict [expr {[llength $pathless] == 0}] "$mode: every path exception matches a path" $pathless

# UNCONSTRAINED ENDPOINTS
# An input that a set_max_delay bounds needs no input delay, as for the
# resets.
set bounded {}
foreach exception $exceptions {
  lassign $exception command words
  set from [lsearch -exact $words -from]
  if {$command eq "set_max_delay" && $from >= 0} {
    foreach object [lindex $words [expr {$from + 1}]] {
      if {![catch {get_full_name $object} name]} { lappend bounded $name }
    }
  }
}
set problems {}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach object [lrange $error 1 end] {
    if {[string match "*missing set_input_delay*" [lindex $error 0]] && $object in $bounded} continue
    lappend objects $object
  }
  if {![llength $objects]} continue
  lappend problems "[lindex $error 0] [lrange $objects 0 5]"
}
verdict [expr {[llength $problems] == 0}] "$mode: no unconstrained endpoint, clock or port" $problems

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # MACROS
  # Inside the core, on the manufacturing grid, fixed, in an allowed
  # orientation and clear of one another.
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macro_problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend macro_problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend macro_problems "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX}} { lappend macro_problems "$name is placed [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend macro_problems "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend macro_problems "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  verdict [expr {[llength $boxes] == 5 && [llength $macro_problems] == 0}] \
    "[llength $boxes] macros placed legally" $macro_problems

  # SUPPLY PINS
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict [expr {[llength $open_pins] == 0}] "every supply pin is on its supply net" $open_pins
  # Before legalization the cells' own rails sit off the rows, so only the
  # grid and the fixed instances are judged then.
  set unplaced [expr {[string match "6_*" $stage] ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    set error_file $report_dir/${stage}_grid_$net.txt
    file delete $error_file
    set passed [expr {![catch {check_power_grid -net $net -error_file $error_file {*}$unplaced} message]}]
    if {[file exists $error_file] && [file size $error_file] > 0} { set passed 0 }
    verdict $passed "$net grid joins every shape and supply pin" [list $message]
  }
}

puts [expr {$failures ? "FLOW FAIL" : "FLOW PASS"}]
