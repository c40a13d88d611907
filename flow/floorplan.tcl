source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl

read_technology
read_verilog $result_dir/1_synth.v
link_design $::env(TOP)

# SYNTHESIS BUFFERS
# ABC's buffers are removed here and the placer's repair buffers the nets
# again from real distances.
remove_buffers

# TIE CELLS
# Synthesis leaves one tie cell for each constant. Every flip-flop of the kit
# has a reset pin, so each register without a reset hangs on the high tie.
# The loads are shared out in groups of eight, the Liberty fanout limit, in
# name order so that the bits of one register share a tie. An SRAM's tied
# pins spread along its whole edge, and a shared tie gave them 0.71 ns of
# slew against the 0.38 ns limit at the fast corner, so each SRAM pin gets a
# tie of its own.
proc split_tie {master_name pin_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    set groups {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend groups [list $iterm]
      } else {
        lappend loads [list [[$iterm getInst] getName] $iterm]
      }
    }
    set loads [lsort -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group {}
      foreach load [lrange $loads $first [expr {$first + 7}]] { lappend group [lindex $load 1] }
      lappend groups $group
    }
    set index 0
    foreach group $groups {
      set name [format "%s_%d" [$inst getName] [incr index]]
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $pin_name] connect $tie_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    # A tie that also drives ports (the scan outputs before stitching) keeps
    # them alone.
    if {![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
split_tie sg13g2_tiehi L_HI
split_tie sg13g2_tielo L_LO

# OUTLINE
# The die comes from the level's settings. The core lies 36 sites and 5
# rows inside its edge at every level.
set margin_x 17.28
set margin_y 18.90
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# TRACKS
# Metal1 to Metal5 on the cells' own grid: 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# TopMetal1 on its width plus spacing, 3.28 um. On the kit's own pitch of
# 2.28 um two neighbouring tracks can't both be used, so the global router
# counted half as many tracks again as there are over the tap store, and the
# detailed router was left with shorts between nets that cross it.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set banks {}
set tap_store ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_chip_buffer[./]u_bank([0-3])[./]u_sram$} $name -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {^u_tap_store[./](u_sram[./])?u_sram$} $name]} {
    set tap_store $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[dict size $banks] != 4 || $tap_store eq ""} {
  error "expected four chip buffer banks and a tap store"
}

# Banks 0 and 1 on the south edge, mirrored so that their pins face north,
# banks 2 and 3 on the north edge as drawn, with their pins facing south.
# Each pair sits flush with the core corners and leaves the gap between.
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_places [dict create \
  0 [list $core_left $core_bottom MX] \
  1 [list [expr {$core_right - $bank_width}] $core_bottom MX] \
  2 [list $core_left [expr {$core_top - $bank_height}] R0] \
  3 [list [expr {$core_right - $bank_width}] [expr {$core_top - $bank_height}] R0]]
dict for {index place} $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orientation -exact
}

# The tap store stands against the east edge with its pins facing south. At
# two lanes it is centred in the band between the strips. With a lane block
# it sits at the top of the band under the pin strip of bank 3, so that its
# pins face the lanes.
set store_master [$tap_store getMaster]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set band_bottom [expr {$core_bottom + $bank_height}]
set band_top [expr {$core_top - $bank_height}]
set bank_strip [expr {$macro_halo + $pin_edge_halo + $hold_strip_depth}]
switch $tap_store_place {
  middle {
    set store_row [expr {round(($band_bottom + $band_top - $store_height) / 2.0 / 3.78) * 3.78}]
  }
  top {
    set store_row [expr {floor(($band_top - $bank_strip - $macro_halo - $store_height - $core_bottom) / 3.78) * 3.78 + $core_bottom}]
  }
  default {
    error "tap_store_place is $tap_store_place, expected middle or top"
  }
}
place_macro -macro_name [$tap_store getName] -location [list [expr {$core_right - $store_width}] $store_row] -orientation R0 -exact

# KEEP-OUTS
# A macro's pin edge keeps a narrow hard halo for pin access and then a strip
# held below full density, so that the capture registers sit at the pins and
# the hold delay cells that every driven input needs still find room there.
proc keep_out {x1 y1 x2 y2 {density ""}} {
  if {$x2 <= $x1 || $y2 <= $y1} return
  if {$density eq ""} {
    create_blockage -region [list $x1 $y1 $x2 $y2]
  } else {
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
  }
}

foreach inst [concat [dict values $banks] [list $tap_store]] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  set left [expr {max($core_left, $x1 - $macro_halo)}]
  set right [expr {min($core_right, $x2 + $macro_halo)}]
  if {[$inst getOrient] eq "MX"} {
    keep_out $left $y2 $right [expr {$y2 + $pin_edge_halo}]
    keep_out $left [expr {$y2 + $pin_edge_halo}] $right [expr {$y2 + $pin_edge_halo + $hold_strip_depth}] $hold_strip_density
    keep_out $left $y1 $x1 $y2
    keep_out $x2 $y1 $right $y2
  } else {
    keep_out $left [expr {$y1 - $pin_edge_halo}] $right $y1
    keep_out $left [expr {$y1 - $pin_edge_halo - $hold_strip_depth}] $right [expr {$y1 - $pin_edge_halo}] $hold_strip_density
    keep_out $left $y1 $x1 $y2
    keep_out $x2 $y1 $right $y2
    if {$inst eq $tap_store} {
      keep_out $left [expr {$y2}] $right [expr {min($core_top, $y2 + $macro_halo)}]
    }
  }
}
cut_rows

# PINS
# clk_core enters at the middle of the north gap. The register port, the
# other clock, the resets and the test pins share the rest of that gap.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set gap_left [expr {$core_left + $bank_width + $macro_halo}]
set gap_right [expr {$core_right - $bank_width - $macro_halo}]
# The pin placer puts pins on every other Metal2 track, at the odd ones, so
# clk_core takes the odd track nearest the middle. Between two of the
# placer's places its neighbours came 0.28 um from it, closer than the
# clock net's routing allows.
set clock_x [expr {(2 * round((($gap_left + $gap_right) / 2.0 / 0.48 - 1) / 2.0) + 1) * 0.48}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $clock_x $die_height] \
  -pin_size {0.20 0.72} -force_to_die_boundary

set band_low [expr {$band_bottom + $macro_halo}]
set band_high [expr {$band_top - $macro_halo}]
set east_low $band_low
set east_high $band_high

# LANE BLOCK
# Where the level has one, the lanes get their own region in front of the
# tap store's pins, and the east pins move beside it.
if {$lane_block} {
  source [file dirname [info script]]/lane_block.tcl
}

set_io_pin_constraint -pin_names [port_names $north_pins] -region top:$gap_left-$gap_right
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$east_low-$east_high
set store_box [$tap_store getBBox]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude right:[expr {[$store_box yMin] / double($dbu) - $macro_halo}]-[expr {[$store_box yMax] / double($dbu) + $macro_halo}]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "die            %.2f x %.2f um (aspect %.4f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core           %.2f x %.2f um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $report [format "cells          %.0f um2 before scan replacement" $cell_area]
puts $report [format "macros         %.0f um2" $macro_area]
puts $report [format "utilization    %.1f %% before scan replacement" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

write_db $result_dir/2_floorplan.odb
