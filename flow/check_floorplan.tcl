source [file dirname [info script]]/settings.tcl

set stage $::env(STAGE)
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

read_db $::env(RESULT_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / $::dbu}] }

# OUTLINE AND UTILIZATION
# Utilization at start counts the cells of the scan netlist, before any
# repair buffer, and the macros, over the core.
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - $die_aspect) <= 0.01}] [format "die aspect %.4f (target %.2f)" $aspect $die_aspect]

set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $::env(RESULT_DIR)/3_scan.odb
set cell_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($utilization - $target_utilization) <= 1.0}] \
  [format "utilization at start %.2f %% (target %.0f %%, within 1 point)" $utilization $target_utilization]

# MACROS
# Banks 0 and 1 sit on the south core edge mirrored (MX), so that their pin
# edge faces north, banks 2 and 3 on the north edge as drawn (R0), facing
# south, each pair flush with the core corners. The tap store stands against
# the east edge as drawn (R0), centred in the band between the strips to
# within a row.
# Run on a copy of the placed design with bank 2 turned to MY, this check
# reported "u_chip_buffer.u_bank2.u_sram is MY at (-767.2, 1415.16), expected
# R0 in its corner", the missing keep-outs on its east side and pin edge and
# clk_core off the middle of the gap, and ended FLOORPLAN FAIL.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  dict set macros $name $inst
  if {[regexp {^u_chip_buffer[./]u_bank([0-3])[./]u_sram$} $name -> index]} {
    set south [expr {$index < 2}]
    set west [expr {$index % 2 == 0}]
    set expected [expr {$south ? "MX" : "R0"}]
    set edge_y [expr {$south ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
    set edge_x [expr {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    if {$orientation ne $expected || !$edge_y || !$edge_x} {
      lappend macro_problems "$name is $orientation at ([um [$box xMin]], [um [$box yMin]]), expected $expected in its corner"
    }
  } elseif {[regexp {^u_tap_store[./](u_sram[./])?u_sram$} $name] && $tap_store_place eq "middle"} {
    set offset [expr {([$box yMin] + [$box yMax] - [$core yMin] - [$core yMax]) / 2}]
    if {$orientation ne "R0" || [$box xMax] != [$core xMax] || abs($offset) > $row_height} {
      lappend macro_problems [format "%s is %s at (%.2f, %.2f), %.2f um off the middle of the band, expected R0 centred on the east edge" \
        $name $orientation [um [$box xMin]] [um [$box yMin]] [um $offset]]
    }
  } elseif {[regexp {^u_tap_store[./](u_sram[./])?u_sram$} $name] && $tap_store_place eq "top"} {
    set bank_height 0
    foreach other [$block getInsts] {
      if {[regexp {^u_chip_buffer[./]u_bank3[./]u_sram$} [$other getName]]} { set bank_height [[$other getMaster] getHeight] }
    }
    set strip_bottom [expr {[$core yMax] - $bank_height - round(($pin_edge_halo + $hold_strip_depth + $macro_halo) * $dbu)}]
    set gap [expr {$strip_bottom - [$box yMax]}]
    if {$orientation ne "R0" || [$box xMax] != [$core xMax] || $gap < $macro_halo * $dbu || $gap > $macro_halo * $dbu + 2 * $row_height} {
      lappend macro_problems [format "%s is %s at (%.2f, %.2f), %.2f um below the pin strip of bank 3, expected R0 on the east edge %.0f um below it" \
        $name $orientation [um [$box xMin]] [um [$box yMin]] [um $gap] $macro_halo]
    }
  } else {
    lappend macro_problems "$name is not a macro of the floorplan"
  }
}
verdict [expr {[dict size $macros] == 5 && [llength $macro_problems] == 0}] "macro orientation and place" $macro_problems

# KEEP-OUTS
# Every exposed side of a macro is covered by a hard blockage of the halo's
# depth, and the pin edge by a strip held to the hold strip's density.
set hard {}
set partial {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend partial [concat $entry [$blockage getMaxDensity]]
  } else {
    lappend hard $entry
  }
}
proc covered {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} { return 1 }
  }
  return 0
}
set halo [expr {round($macro_halo * $dbu)}]
set pin_halo [expr {round($pin_edge_halo * $dbu)}]
set strip [expr {round($hold_strip_depth * $dbu)}]
set keepout_problems {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set pins_north [expr {[$inst getOrient] eq "MX"}]
  set sides {}
  if {$x1 > [$core xMin]} { lappend sides west [list [expr {$x1 - $halo}] $y1 $x1 $y2] }
  if {$x2 < [$core xMax]} { lappend sides east [list $x2 $y1 [expr {$x2 + $halo}] $y2] }
  if {$pins_north} {
    lappend sides "pin edge" [list $x1 $y2 $x2 [expr {$y2 + $pin_halo}]]
    set hold_box [list $x1 [expr {$y2 + $pin_halo}] $x2 [expr {$y2 + $pin_halo + $strip}]]
  } else {
    lappend sides "pin edge" [list $x1 [expr {$y1 - $pin_halo}] $x2 $y1]
    set hold_box [list $x1 [expr {$y1 - $pin_halo - $strip}] $x2 [expr {$y1 - $pin_halo}]]
    if {$y2 < [$core yMax]} { lappend sides north [list $x1 $y2 $x2 [expr {$y2 + $halo}]] }
  }
  foreach {side area} $sides {
    if {![covered $hard {*}$area]} { lappend keepout_problems "$name has no hard keep-out on its $side" }
  }
  set found 0
  foreach box $partial {
    if {[covered [list [lrange $box 0 3]] {*}$hold_box] && [lindex $box 4] <= $hold_strip_density} { set found 1 }
  }
  if {!$found} { lappend keepout_problems "$name has no hold strip in front of its pins" }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach area $hard {
    lassign $area bx1 by1 bx2 by2
    if {[$box xMin] < $bx2 && $bx1 < [$box xMax] && [$box yMin] < $by2 && $by1 < [$box yMax]} {
      lappend intruders "[$inst getName] overlaps a keep-out"
      break
    }
  }
}
verdict [expr {[llength $keepout_problems] == 0}] "keep-outs around every macro" $keepout_problems
if {![regexp {^[2-5]_} $stage]} {
  verdict [expr {[llength $intruders] == 0}] "no legalized cell inside a keep-out" $intruders
} else {
  puts "NOTE cells inside keep-outs are judged after legalization ([llength $intruders] now)"
}

# LANE BLOCK
# Where the level has a lane block, every lane's tap registers lie in its
# slice of the tap area and the window block's registers in their box, to
# within the legalizer's reach.
if {$lane_block} {
  source [file dirname [info script]]/lane_area.tcl
  set lane_problems {}
  set reach [expr {20.0 * $dbu}]
  proc inside {inst area reach} {
    lassign $area x1 y1 x2 y2
    set box [$inst getBBox]
    return [expr {[$box xMin] >= $x1 * $::dbu - $reach && [$box xMax] <= $x2 * $::dbu + $reach &&
                  [$box yMin] >= $y1 * $::dbu - $reach && [$box yMax] <= $y2 * $::dbu + $reach}]
  }
  lassign [dict get $lane_block_area tap] tap_left tap_bottom tap_right tap_top
  set counts {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_fir\.gen_lane\[(\d+)\]\.u_lane\.taps(_selected_[iq])?\[} $name -> lane]} {
      dict incr counts $lane
      if {![inside $inst [dict get $lane_block_area tap] $reach]} { lappend lane_problems "$name lies outside the tap area" }
    } elseif {[regexp {^u_fir\.window\[} $name]} {
      dict incr counts window
      if {![inside $inst [dict get $lane_block_area window] $reach]} { lappend lane_problems "$name lies outside the window block" }
    }
  }
  set lanes [expr {[dict size $counts] - 1}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set x1 [expr {$tap_left + $lane * ($tap_right - $tap_left) / $lanes}]
    set x2 [expr {$x1 + ($tap_right - $tap_left) / $lanes}]
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match "u_fir.gen_lane\\\[$lane\\\].u_lane.taps*" $name] && ![inside $inst [list $x1 $tap_bottom $x2 $tap_top] $reach]} {
        lappend lane_problems "$name lies outside the slice of lane $lane"
      }
    }
  }
  verdict [expr {$lanes >= 2 && [dict exists $counts window] && [llength $lane_problems] == 0}] \
    "lane block of $lanes lanes in front of the tap store" $lane_problems
}

# PINS
# Front end on the west, despreader on the east beside the tap store's lanes
# and never beside the tap store itself, all else in the north gap between
# the north banks, with clk_core at its middle.
proc port_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin]} { return [list west $x $y] }
  if {$x >= [$die xMax]} { return [list east $x $y] }
  if {$y >= [$die yMax]} { return [list north $x $y] }
  if {$y <= [$die yMin]} { return [list south $x $y] }
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      if {[$b xMin] == [$die xMin]} { return [list west $x $y] }
      if {[$b xMax] == [$die xMax]} { return [list east $x $y] }
      if {[$b yMax] == [$die yMax]} { return [list north $x $y] }
      if {[$b yMin] == [$die yMin]} { return [list south $x $y] }
    }
  }
  return [list inside $x $y]
}
set north_banks {}
set store_low [$core yMax]
set store_high [$core yMin]
dict for {name inst} $macros {
  if {[regexp {u_bank[23]} $name]} { lappend north_banks $inst }
  if {[string match u_tap_store* $name]} {
    set store_low [expr {[[$inst getBBox] yMin] - $halo}]
    set store_high [expr {[[$inst getBBox] yMax] + $halo}]
  }
}
set gap_left [expr {min([[[lindex $north_banks 0] getBBox] xMax], [[[lindex $north_banks 1] getBBox] xMax])}]
set gap_right [expr {max([[[lindex $north_banks 0] getBBox] xMin], [[[lindex $north_banks 1] getBBox] xMin])}]
set pin_problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {side patterns} [list west $west_pins east $east_pins north $north_pins] {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] [string map {\\ {}} $name]]} { set expected $side }
    }
  }
  if {$expected eq ""} {
    lappend pin_problems "$name belongs to no side"
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend pin_problems "$name is not placed"
    continue
  }
  lassign [port_side $bterm] side x y
  if {$side ne $expected} {
    lappend pin_problems "$name is on the $side side, expected $expected"
  } elseif {$side eq "north" && ($x < $gap_left || $x > $gap_right)} {
    lappend pin_problems "$name lies outside the north gap"
  } elseif {$side eq "east" && $y > $store_low && $y < $store_high} {
    lappend pin_problems "$name lies beside the tap store at [format %.2f [um $y]] um"
  } elseif {$side eq "east" && $lane_block && ($y < [dict get $lane_block_area bottom] * $dbu || $y > $tap_top * $dbu)} {
    lappend pin_problems "$name lies beyond the lane block at [format %.2f [um $y]] um"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni [list $pin_layer_vertical $pin_layer_horizontal]} {
        lappend pin_problems "$name is on $layer"
      }
    }
  }
  if {$name eq "clk_core" && abs($x - ($gap_left + $gap_right) / 2) > 5 * $dbu} {
    lappend pin_problems "clk_core is [format %.1f [um [expr {$x - ($gap_left + $gap_right) / 2}]]] um off the middle of the north gap"
  }
}
verdict [expr {[llength $pin_problems] == 0}] "pin sides and layers" $pin_problems

# ROUTING LAYERS
# Signals use Metal2 to TopMetal1, the supply pins are TopMetal1 straps and
# nothing of the block is drawn on TopMetal2.
set layer_problems {}
if {$min_routing_layer ne "Metal2" || $max_routing_layer ne "TopMetal1"} {
  lappend layer_problems "the flow routes signals on $min_routing_layer to $max_routing_layer"
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend layer_problems "[$net getName] has a supply wire on TopMetal2"
      }
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set pins 0
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $strap_layer_vertical} { incr pins } else {
          lappend layer_problems "$net has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$pins == 0} { lappend layer_problems "$net has no $strap_layer_vertical pin" }
}
verdict [expr {[llength $layer_problems] == 0}] "routing and supply layers" [lsort -unique $layer_problems]

# SCAN CHAINS
# Each chain is followed from scan_in[k] through the scan inputs to
# scan_out[k]. Chains 0 to 6 hold only clk_core flip-flops and differ in
# length by at most 1 %, the last holds only clk_cfg flip-flops, every scan
# flip-flop is on exactly one chain, and no chain ends on a flip-flop whose
# output feeds nothing but the next stage of a synchronizer.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}
# Repair may buffer a chain net, so a chain is followed through buffers and
# delay cells.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } else {
        lappend loads [list [[$iterm getMTerm] getName] $iterm]
      }
    }
    foreach bterm [$net getBTerms] { lappend loads [list port $bterm] }
  }
  return $loads
}

set scan_problems {}
set on_chain {}
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend scan_problems "chain $index has no scan_in or scan_out port"
    continue
  }
  set expected [expr {$index < $scan_core_chains ? "clk_core" : "clk_cfg"}]
  set net [$scan_in getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    set loads [scan_loads $net]
    foreach load $loads {
      lassign $load pin object
      if {$pin eq "SCD"} { set next [$object getInst] }
    }
    if {$next eq "" || [dict exists $on_chain $next]} break
    dict set on_chain $next $index
    incr length
    set domain [clock_port [[$next findITerm CLK] getNet]]
    if {$domain ne $expected} { lappend scan_problems "chain $index holds [$next getName] of $domain" }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {[list port $scan_out] ni $loads} { lappend scan_problems "chain $index does not reach scan_out\[$index\]" }
  if {$last ne ""} {
    set sinks {}
    foreach load [scan_loads [[$last findITerm Q] getNet]] {
      if {[lindex $load 0] ni {SCD port}} { lappend sinks $load }
    }
    lassign [lindex $sinks 0] pin object
    if {[llength $sinks] == 1 && $pin eq "D"} {
      lappend scan_problems "chain $index ends on [$last getName], which feeds only [[$object getInst] getName]"
    }
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  incr scan_flops
  if {![dict exists $on_chain $inst]} { lappend scan_problems "[$inst getName] is on no chain" }
}
set core_lengths [lrange $lengths 0 [expr {$scan_core_chains - 1}]]
if {[llength $core_lengths] == $scan_core_chains} {
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  if {$longest - $shortest > max(1, 0.01 * $longest)} {
    lappend scan_problems "clk_core chains range from $shortest to $longest flip-flops"
  }
}
verdict [expr {$scan_flops > 0 && [llength $lengths] == $scan_chains && [llength $scan_problems] == 0}] \
  "$scan_chains scan chains of [join $lengths {, }] flip-flops, $scan_flops in all" $scan_problems

# SPARE CELLS
# From detailed placement on, every spare group holds the whole mix, each
# input but the clock hangs on a tie cell, each spare flip-flop on clk_core,
# every unit that the settings name has a group inside its register region,
# and no placed cell is farther from a group than the base pitch.
set groups {}
set spare_area 0.0
set spare_problems {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)_\d+$} [$inst getName] -> group kind]} continue
  dict lappend groups $group $inst
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL"} { lappend spare_problems "[$inst getName] has no supply on $pin" }
    } elseif {[$iterm isInputSignal] && $pin eq "CLK"} {
      if {$net eq "NULL" || [clock_port $net] ne "clk_core"} { lappend spare_problems "[$inst getName] is not clocked by clk_core" }
    } elseif {[$iterm isInputSignal]} {
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
        }
      }
      if {!$tied} { lappend spare_problems "[$inst getName]/$pin is not tied" }
    }
  }
}
if {![dict size $groups] && [regexp {^[2-5]_} $stage]} {
  puts "NOTE spare cells are placed in the detailed placement stage, so none are counted at $stage"
} else {
  set centres {}
  dict for {group members} $groups {
    set kinds {}
    set x 0.0
    set y 0.0
    foreach inst $members {
      regexp {^spare_\d+_(.+)_\d+$} [$inst getName] -> kind
      dict incr kinds sg13g2_$kind
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    foreach {master count} $spare_mix {
      if {![dict exists $kinds $master] || [dict get $kinds $master] != $count} {
        lappend spare_problems "spare group $group lacks [expr {$count - ([dict exists $kinds $master] ? [dict get $kinds $master] : 0)}] of $master"
      }
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  set unit_places {}
  set farthest 0.0
  set farthest_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
    if {[$inst findITerm CLK] eq "NULL"} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit pattern} $spare_units {
      if {[regexp $pattern $name -> index]} {
        if {[string match *% $unit]} { set unit [string map [list % $index] $unit] }
        dict lappend unit_places $unit [list $x $y]
        break
      }
    }
  }
  proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
  }
  set unit_counts {}
  dict for {unit places} $unit_places {
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set x1 [percentile $xs 0.1]
    set x2 [percentile $xs 0.9]
    set y1 [percentile $ys 0.1]
    set y2 [percentile $ys 0.9]
    set reach [expr {$spare_dense_pitch / 2.0 * $dbu}]
    set count 0
    foreach centre $centres {
      lassign $centre x y
      if {$x >= $x1 - $reach && $x <= $x2 + $reach && $y >= $y1 - $reach && $y <= $y2 + $reach} { incr count }
    }
    lappend unit_counts "$unit $count"
    if {!$count} { lappend spare_problems "no spare group inside the region of $unit" }
  }
  if {[um $farthest] > $spare_pitch} {
    lappend spare_problems [format "%s is %.0f um from the nearest spare group" $farthest_cell [um $farthest]]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "NOTE spare cells: %d in %d groups, %.0f um2, %.2f %% of the cell area and %.2f points of utilization" \
    [tcl::mathop::+ 0 {*}[lmap {group members} $groups { llength $members }]] [dict size $groups] $spare_area \
    [expr {100.0 * $spare_area / max($cell_area, 1.0)}] [expr {100.0 * $spare_area / ([um [$core dx]] * [um [$core dy]])}]]
  puts "NOTE spare groups in unit regions: [join $unit_counts {, }]"
  verdict [expr {[dict size $groups] > 0 && [llength $spare_problems] == 0}] \
    [format "spare groups: %d, every placed cell within %.0f um of one (limit %.0f um)" [dict size $groups] [um $farthest] $spare_pitch] \
    $spare_problems
}

puts [expr {$failures ? "FLOORPLAN FAIL" : "FLOORPLAN PASS"}]
if {$failures} { exit 1 }
