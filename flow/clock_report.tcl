set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top $::env(TOP)
set database $::env(CLOCK_DATABASE)
set corner $::env(CLOCK_CORNER)
set sdc_file $::env(SDC_FILE)
set mode [file rootname [file tail $sdc_file]]
set figures [open $::env(CLOCK_FIGURES) w]
set_thread_count [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 4}]

# FIGURE FILE
set problems 0
proc fail {text} {
  puts $::figures "FAIL $text"
  puts "FAIL $text"
  incr ::problems
}

proc stop {text} {
  fail $text
  close $::figures
  exit 1
}

proc figure {clock name value} {
  puts $::figures "FIGURE $clock $name $value"
}

puts $figures "SESSION top $top"
puts $figures "SESSION mode $mode"
puts $figures "SESSION corner $corner"
foreach {what path} [list database $database constraints $sdc_file] {
  if {![file isfile $path]} { stop "the $what $path is missing" }
  puts $figures "SESSION $what [file normalize $path]"
}

# LIBRARIES
# One corner a session, so that no figure mixes corners.
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  typical { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C }
  default { stop "corner '$corner' is not slow, fast or typical" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram_views/lib/${master}_$sram_corner.lib
}
puts $figures "SESSION liberty sg13g2_stdcell_$cell_corner, SRAMs $sram_corner"

read_db $database
if {[[ord::get_db_block] getName] ne $top} {
  stop "the database holds [[ord::get_db_block] getName], not $top"
}

# PARASITICS
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file isfile $spef]} { stop "the SPEF $spef is missing" }
  read_spef $spef

  set header [open $spef]
  set spef_date unknown
  for {set line 0} {$line < 20 && [gets $header text] >= 0} {incr line} {
    regexp {^\*DATE\s+"([^"]*)"} $text -> spef_date
  }
  close $header
  puts $figures "SESSION parasitics [file normalize $spef] (written $spef_date)"

  # Parasitic annotation
  # A driver without parasitics counts only when its net has a load, since
  # unused inputs and SRAM outputs have no wire to extract.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "the parasitic annotation report was not understood"
  }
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
    stop "[llength $loaded] loaded drivers ([join [lrange $loaded 0 4] {, }]) and $partial partly without parasitics in $spef"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts $figures "SESSION parasitics placement estimate"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file

# CLOCK TREES
set block [ord::get_db_block]
set clocks {}
set trees {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || [get_ports -quiet [get_full_name [lindex $sources 0]]] eq ""} {
    fail "clock $name does not come from one port"
    continue
  }
  lappend clocks $name [get_full_name [lindex $sources 0]]
}
if {![llength $clocks]} { stop "$sdc_file defines no clock" }

proc net_of_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {[llength $net] ? $net : ""}
}

proc has_clock {pin clock} {
  expr {$clock in [lmap item [get_property $pin clocks] { get_name $item }]}
}

foreach {clock port} $clocks {
  set period [get_property [get_clocks $clock] period]
  set fall_time [expr {[[sta::find_clock $clock] time fall] * 1e9}]
  puts $figures "CLOCK $clock port $port period $period"

  # Tree walk
  # The walk goes from the port through buffers, inverters and clock gates.
  # Any other cell whose output carries the clock is counted apart and walked
  # as well, so that no sink behind it is lost.
  set counts {buffers 0 inverters 0 gates 0 others 0 diodes 0 data_pins 0}
  set tree_cells {}
  set registers {}
  set macro_pins {}
  set visited {}
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port of $clock has no net"
    continue
  }
  set queue [list [list [get_nets [[$bterm getNet] getName]] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set inst [$block findInst $cell_name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        if {[get_property $pin is_register_clock]} {
          lappend macro_pins [list $pin $inverted]
        } else {
          dict incr counts data_pins
        }
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend registers [list $pin $inverted]
        continue
      }
      if {[dict exists $visited $cell_name]} continue
      dict set visited $cell_name 1
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {![llength $outputs]} {
        dict incr counts diodes
        continue
      }
      if {[get_property $cell is_buffer]} {
        dict incr counts buffers
        set next $inverted
      } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
        set next [expr {!$inverted}]
      } elseif {[get_property $cell is_clock_gate]} {
        dict incr counts gates
        set next $inverted
      } else {
        set carried {}
        foreach output $outputs {
          if {[has_clock $output $clock]} { lappend carried $output }
        }
        if {![llength $carried]} {
          dict incr counts data_pins
          continue
        }
        dict incr counts others
        set outputs $carried
        set next $inverted
      }
      lappend tree_cells $cell
      foreach output $outputs {
        set output_net [net_of_pin $output]
        if {$output_net ne ""} { lappend queue [list $output_net $next] }
      }
    }
  }

  # Sink latencies
  # Latency is the late arrival of the rising edge at the sink, with the
  # SDC's derates, less the time of the clock edge that launched it.
  foreach {kind sinks} [list registers $registers macros $macro_pins] {
    figure $clock ${kind} [llength $sinks]
    set latencies {}
    foreach sink $sinks {
      lassign $sink pin inverted
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![has_clock $pin $clock]} {
        fail "[get_full_name $pin] has no arrival of $clock"
        continue
      }
      lappend latencies [list [expr {$arrival - ($inverted ? $fall_time : 0.0)}] [get_full_name $pin]]
    }
    if {![llength $latencies]} continue
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] low low_pin
    lassign [lindex $latencies end] high high_pin
    figure $clock ${kind}_latency_min [format %.4f $low]
    figure $clock ${kind}_latency_max [format %.4f $high]
    figure $clock ${kind}_earliest $low_pin
    figure $clock ${kind}_latest $high_pin
  }
  if {![llength $registers] && ![llength $macro_pins]} {
    fail "$clock reaches no register or macro clock pin"
  }

  # Sinks off the walked tree
  set walked {}
  foreach sink [concat $registers $macro_pins] { dict set walked [get_full_name [lindex $sink 0]] 1 }
  set missed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $walked [get_full_name $pin]]} { lappend missed [get_full_name $pin] }
  }
  if {[llength $missed]} {
    fail "[llength $missed] clock pins of $clock lie off the walked tree, first [lindex $missed 0]"
  }

  # Tree cells
  dict for {kind count} $counts { figure $clock $kind $count }
  set masters {}
  foreach cell $tree_cells { dict incr masters [get_property $cell ref_name] }
  dict for {master count} $masters { puts $figures "CELLS $clock $master $count" }
  if {[dict get $counts buffers] + [dict get $counts inverters] == 0} {
    fail "$clock has no tree buffer or inverter, so the database holds no clock tree"
  }
  dict set trees $clock $tree_cells
}

# POWER
# The sign-off leaves its activity as a Tcl file that fills an array in the
# namespace ::so with each pin's toggle density and duty, and then sets them.
# The namespace must exist before the file is sourced. A VCD or SAIF is read
# on the instance that its simulation dumped. Clock pins that no file names
# keep the SDC's clock activity.
set scene [sta::cmd_scene]
set activity [expr {[info exists ::env(CLOCK_ACTIVITY)] ? $::env(CLOCK_ACTIVITY) : ""}]
if {$activity eq "" || $mode ne "func"} {
  puts $figures "SESSION activity none"
} elseif {![file isfile $activity]} {
  fail "the activity file $activity is missing"
} else {
  set scope [expr {[info exists ::env(CLOCK_ACTIVITY_SCOPE)] ? $::env(CLOCK_ACTIVITY_SCOPE) : ""}]
  set scope_option [expr {$scope eq "" ? {} : [list -scope $scope]}]
  switch -glob $activity {
    *.tcl {
      namespace eval ::so {}
      source $activity
    }
    *.saif* { read_saif {*}$scope_option $activity }
    *.vcd* { read_vcd {*}$scope_option $activity }
    default { stop "$activity is no Tcl activity file, SAIF or VCD" }
  }
  puts $figures "SESSION activity [file normalize $activity]"

  # Activity annotation
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated -1
  foreach text [split [string trim $annotation] \n] {
    if {[regexp {^\s*unannotated\s+(\d+)\s*$} $text -> count]} {
      set unannotated $count
    } elseif {[regexp {^\s*(\S+)\s+(\d+)\s*$} $text -> origin count]} {
      incr annotated $count
    } elseif {[string trim $text] ne "" && ![string match "Annotated *" [string trim $text]]} {
      stop "activity annotation line not understood: $text"
    }
  }
  if {$unannotated < 0 || $annotated == 0} {
    fail "$activity annotates no pin of $top"
  } else {
    puts $figures "SESSION annotated_pins $annotated of [expr {$annotated + $unannotated}]"
  }

  # Power of each tree
  set design [sta::design_power $scene]
  set total [lindex $design 3]
  if {![string is double -strict $total] || $total <= 0} { fail "the design power is '$total'" }
  figure design power_mw [format %.4f [expr {$total * 1e3}]]
  foreach {clock port} $clocks {
    if {![dict exists $trees $clock]} continue
    set power 0.0
    set unknown {}
    foreach cell [dict get $trees $clock] {
      foreach pin [get_pins -of_objects $cell] {
        lassign [get_property $pin activity] density duty origin
        if {$origin ni {user vcd saif clock constant}} { lappend unknown [get_full_name $pin] }
      }
      set power [expr {$power + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    if {[llength $unknown]} {
      fail "[llength $unknown] pins of the $clock tree have no workload activity, first [lindex $unknown 0]"
    }
    figure $clock power_mw [format %.4f [expr {$power * 1e3}]]
    figure $clock power_share_pct [format %.2f [expr {100.0 * $power / $total}]]
  }
}

puts $figures END
close $figures
if {$problems} { exit 1 }
