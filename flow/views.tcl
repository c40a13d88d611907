source [file dirname [info script]]/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set result_dir $::env(RESULT_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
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
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set mode [file rootname [file tail $::env(SDC_FILE)]]

# SDC
# The mode's constraints as the timer holds them, with the port budgets
# already counted from the clock arrivals of the final layout.
if {"sdc" in $views} {
  write_sdc -no_timestamp $view_dir/${top}_$mode.sdc
}

# ABSTRACT
# Every layer that the block uses is blocked whole, so the chip crosses the
# macro on TopMetal2 only.
if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}

# TIMING MODEL
# The clock ports keep the slew of the SDC's driving cell but lose its delay,
# which the chip's clock tree supplies. The model would otherwise add that
# delay to every clock arc (0.13 ns on clk_core at slow). OpenSTA has no
# command to remove a driving cell, so its internal one is given no cell.
if {"lib" in $views} {
  foreach port [get_ports {clk_core clk_cfg}] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags {}] all
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
  }
}

# OCV IN THE MODEL
# OpenSTA's model writer removes every timing derate while it times, so its
# model is nominal. Each port arc is therefore timed here with the SDC's
# derates and without them, as the sign-off times it, and the model is
# corrected arc by arc: setup and hold move by the difference, clock-to-output
# scales by the ratio. Clock tree paths stay nominal.
proc path_clock {path} {
  if {$path in {NULL {}} || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark]} { return {} }
  list $name [expr {$mark eq "^" ? "rise" : "fall"}]
}

# A falling-edge arc counts from the clock's fall at its port.
proc clock_edge_time {name edge} {
  set times {}
  foreach pin [[sta::find_clock $name] sources] {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[path_clock $path] eq [list $name $edge]} { lappend times [$path arrival] }
    }
    $paths finish
  }
  if {![llength $times]} { error "no $edge arrival of $name at its port" }
  tcl::mathfunc::max {*}$times
}

proc time_ports {pass} {
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set direction [sta::port_direction $port]
    if {[sta::is_clock $pin] || $direction ni {input output}} { continue }
    set name [get_full_name $port]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        foreach side {max min} arc {setup hold} {
          set ends [sta::find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 10000000 \
            -endpoint_path_count 1]
          foreach end $ends {
            if {[$end is_unconstrained] || [$end is_output_delay]} { continue }
            set clock [path_clock [$end target_clk_path]]
            if {$clock eq ""} { continue }
            set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            set capture [[$end target_clk_path] arrival]
            if {$arc eq "setup"} {
              set figure [expr {$data - $capture + [$end margin]}]
            } else {
              set figure [expr {$capture + [$end margin] - $data}]
            }
            keep_worst $pass [list $name $arc $edge {*}$clock] $figure
          }
        }
      } else {
        set ends [sta::find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1000 \
          -endpoint_path_count 20 -unique_paths_to_endpoint]
        foreach end $ends {
          set path [$end path]
          if {[[[$path start_path] pin] is_top_level_port]} { continue }
          set clock [path_clock $path]
          if {$clock eq ""} { continue }
          set launch [expr {[$end data_arrival_time] - [clock_edge_time {*}$clock]}]
          keep_worst $pass [list $name output $edge {*}$clock] $launch
        }
      }
    }
  }
}

proc keep_worst {pass key figure} {
  if {![dict exists $::port_arcs $pass $key] || $figure > [dict get $::port_arcs $pass $key]} {
    dict set ::port_arcs $pass $key $figure
  }
}

if {"lib" in $views} {
  set port_arcs {}
  time_ports derated
  unset_timing_derate
  time_ports nominal
  set nominal_model [file join $view_dir ${top}_${corner}_nominal.lib]
  write_timing_model -library_name ${top}_$corner -cell_name $top $nominal_model

  # Derated arcs into the model
  set timing_types {
    setup_rising {setup rise} setup_falling {setup fall} recovery_rising {setup rise} recovery_falling {setup fall}
    hold_rising {hold rise} hold_falling {hold fall} removal_rising {hold rise} removal_falling {hold fall}
    rising_edge {output rise} falling_edge {output fall}
  }
  set tables {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
  set source [open $nominal_model]
  set model [open $view_dir/${top}_$corner.lib w]
  lassign {{} {} {} {}} pin clock timing_type table
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      lassign {{} {}} clock timing_type
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> group]} {
      set table {}
      if {[dict exists $timing_types $timing_type] && [dict exists $tables $group]} {
        lassign [dict get $timing_types $timing_type] arc clock_edge
        set table [list $pin $arc [dict get $tables $group] $clock $clock_edge]
      }
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
      foreach pass {derated nominal} {
        if {![dict exists $port_arcs $pass $table]} { error "no $pass timing for the model arc $table" }
      }
      set derated [dict get $port_arcs derated $table]
      set nominal [dict get $port_arcs nominal $table]
      set corrected {}
      foreach value [split $numbers ,] {
        if {[lindex $table 1] eq "output"} {
          lappend corrected [format %.5f [expr {$value * $derated / $nominal}]]
        } else {
          lappend corrected [format %.5f [expr {$value + ($derated - $nominal) * 1e9}]]
        }
      }
      set line $head[join $corrected ,]$tail
    } elseif {[regexp {^\s*\}} $line]} {
      set table {}
    }
    puts $model $line
  }
  close $source
  close $model
  file delete $nominal_model
}
