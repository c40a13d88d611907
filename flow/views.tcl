set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set view_dir $result_dir/views
file mkdir $view_dir $report_dir
source [file dirname [info script]]/settings.tcl

set_thread_count 4

# LIBRARIES
# Only one corner is loaded. With both corners in the session, the fast model
# is written with the slow corner's clock-to-output.
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "VIEW_CORNER is '$corner', not slow or fast" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram_views/lib/${master}_$sram_corner.lib
}

# DESIGN AND CONSTRAINTS
read_db $result_dir/final.odb
read_spef $result_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set mode [file rootname [file tail $::env(SDC_FILE)]]

# NETLIST PORTS
set netlist_ports {}
set netlist [open $result_dir/final.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction msb lsb name]} continue
  if {$msb eq ""} {
    dict set netlist_ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set netlist_ports "$name\[$bit\]" $direction
  }
}
close $netlist
if {![dict size $netlist_ports]} { error "no port declaration found in $result_dir/final.v" }

set block [ord::get_db_block]
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supply_nets [$net getName] }
}

set problems {}
set report [open $report_dir/views_${mode}_$corner.txt w]
puts $report "netlist ports [dict size $netlist_ports], supply nets [lsort $supply_nets]"

# SDC
# The mode's constraints as the timer holds them. The port budgets are written
# against their reference registers, so the file needs nothing beyond the
# final netlist.
set views $::env(VIEWS)
if {"sdc" in $views} {
  write_sdc -no_timestamp $view_dir/${top}_$mode.sdc
  puts $report "wrote ${top}_$mode.sdc"
}

# ABSTRACT
# Every layer that the block uses is blocked whole, so the chip crosses the
# macro on TopMetal2 only.
if {"lef" in $views} {
  set lef_file $view_dir/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts $report "wrote $top.lef"

  # Read back
  read_lef $lef_file
  set abstract [[ord::get_db] findMaster $top]
  if {$abstract eq "NULL"} { error "$lef_file holds no macro $top" }

  # Pins against the netlist and the layout
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lef_pins {}
  foreach mterm [$abstract getMTerms] {
    set name [$mterm getName]
    dict set lef_pins $name 1
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set layout {}
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layout [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
            [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
      }
    }
    if {[lsort $shapes] ne [lsort $layout]} {
      lappend problems "LEF pin $name has [llength $shapes] shapes, the layout [llength $layout] at other places or layers"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$name ni $supply_nets} { lappend problems "LEF supply pin $name is no supply net of the block" }
      continue
    }
    if {![dict exists $netlist_ports $name]} {
      lappend problems "LEF pin $name is no port of the netlist"
    } elseif {[string tolower [$mterm getIoType]] ne [dict get $netlist_ports $name]} {
      lappend problems "LEF pin $name is [$mterm getIoType], the netlist port [dict get $netlist_ports $name]"
    }
  }
  foreach name [concat [dict keys $netlist_ports] $supply_nets] {
    if {![dict exists $lef_pins $name]} { lappend problems "port $name has no LEF pin" }
  }

  # Obstructions on exactly the block's layers
  set blocked {}
  foreach box [$abstract getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
  }
  set first [[[ord::get_db] getTech] findLayer $rail_layer]
  set last [[[ord::get_db] getTech] findLayer $max_routing_layer]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set inside [expr {[$layer getRoutingLevel] >= [$first getRoutingLevel] && [$layer getRoutingLevel] <= [$last getRoutingLevel]}]
    if {$inside && ![dict exists $blocked $name]} { lappend problems "LEF leaves $name open over the macro" }
    if {!$inside && [dict exists $blocked $name]} { lappend problems "LEF blocks $name, which belongs to the chip" }
  }
  puts $report "LEF read back: [dict size $lef_pins] pins, obstructions on [dict keys $blocked]"
}

# TIMING MODEL
# The clock ports keep the slew of the SDC's driving cell but lose its delay,
# which the chip's clock tree supplies. The model would otherwise add that
# delay to every clock arc (0.14 ns on clk_core at slow). OpenSTA has no
# command to remove a driving cell, so its internal one is given no cell.
if {"lib" in $views} {
  foreach port [get_ports {clk_core clk_cfg}] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags {}] all
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
    puts $report "[get_name $port] modelled with slew $rise rise, $fall fall and no driving cell"
  }
  set library ${top}_$corner
  if {$mode ne "func"} { set library ${top}_${mode}_$corner }
  set lib_file $view_dir/$library.lib
  write_timing_model -library_name $library -cell_name $top $lib_file
  puts $report "wrote $library.lib"

  # Read back
  # The model library stays loaded in this session under the same name, so a
  # fresh OpenSTA reads the file.
  set readback {
    if {[catch {
      read_liberty LIB_FILE
      set model [[sta::find_liberty LIBRARY] find_liberty_cell TOP]
      set timed {}
      foreach arc_set [$model timing_arc_sets] {
        if {[$arc_set from] ne "NULL"} { dict set timed [[$arc_set from] name] 1 }
        dict set timed [[$arc_set to] name] 1
      }
      foreach name {PORTS} {
        set port [$model find_liberty_port $name]
        if {$port eq "NULL"} {
          puts "PIN $name none 0"
        } else {
          puts "PIN $name [sta::liberty_port_direction $port] [dict exists $timed $name]"
        }
      }
      puts "ARC SETS [llength [$model timing_arc_sets]]"
    } message]} {
      puts "Error: $message"
    }
  }
  set readback [string map [list LIB_FILE $lib_file LIBRARY $library TOP $top PORTS [dict keys $netlist_ports]] $readback]
  set output [exec sta -no_init << $readback 2>@1]
  set pins {}
  set arc_sets ""
  set untimed {}
  foreach line [split $output \n] {
    if {[regexp {^(Error|Warning)} $line]} { lappend problems "model read back: $line" }
    regexp {^ARC SETS (\d+)} $line -> arc_sets
    if {![regexp {^PIN (\S+) (\S+) ([01])$} $line -> name direction timed]} continue
    dict set pins $name 1
    if {$direction eq "none"} {
      lappend problems "model has no pin $name"
    } elseif {$direction ne [dict get $netlist_ports $name]} {
      lappend problems "model pin $name is $direction, the netlist port [dict get $netlist_ports $name]"
    } elseif {!$timed} {
      lappend untimed $name
    }
  }
  if {$arc_sets eq "" || [dict size $pins] != [dict size $netlist_ports]} {
    lappend problems "model read back did not finish: [string range $output end-300 end]"
  }
  puts $report "model read back: $arc_sets arc sets, ports without an arc: $untimed"
}

# RESULT
foreach problem $problems { puts $report "FAIL $problem" }
close $report
if {[llength $problems]} {
  error "[llength $problems] problems in the views, see $report_dir/views_${mode}_$corner.txt"
}
