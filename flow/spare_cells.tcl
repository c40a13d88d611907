# Spare cells go in after global placement, while the clock is still ideal,
# so that the spare flip-flops join the clock tree as ordinary sinks. Every
# group is a row of the same cells, its inputs tied, its outputs open.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# UNIT REGIONS
# A unit's region is the box between the 10th and 90th percentile of its
# registers' places, so that a clone or a capture register far from the unit
# does not stretch it.
proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set unit_places {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit pattern} $spare_units {
    if {[regexp $pattern $name -> index]} {
      if {[string match *% $unit]} { set unit [string map [list % $index] $unit] }
      lassign [$inst getLocation] x y
      dict lappend unit_places $unit [list $x $y]
      break
    }
  }
}

set regions {}
dict for {unit places} $unit_places {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  dict set regions $unit [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
}
foreach {unit pattern} $spare_units {
  if {![string match *% $unit] && ![dict exists $regions $unit]} { error "no register matches the spare unit $unit" }
}

# GROUP PLACES
# Inside a unit's region the groups stand on a grid of the dense pitch, and
# elsewhere on a grid of the base pitch over the core. The lanes' regions
# overlap, so a place nearer than 0.6 of the dense pitch to one already taken
# is dropped. A place inside a macro's keep-out or hold strip moves out of it.
proc grid_points {x1 y1 x2 y2 pitch} {
  set columns [expr {max(1, round(double($x2 - $x1) / $pitch))}]
  set rows [expr {max(1, round(double($y2 - $y1) / $pitch))}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend points [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}] \
                           [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]]
    }
  }
  return $points
}

set reserved {}
set halo [expr {round($macro_halo * $dbu)}]
set strip [expr {round(($pin_edge_halo + $hold_strip_depth) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_north [expr {[$inst getOrient] eq "MX"}]
  lappend reserved [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - ($pins_north ? $halo : $strip)}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + ($pins_north ? $strip : $halo)}]]
}
proc inside_any {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

# A place inside a reserved box moves to the nearest free place in the core
# straight above, below, left or right of it, searched a row at a time.
proc clear_of {boxes core x y step} {
  for {set distance 0} {$distance < 400} {incr distance} {
    set offset [expr {$distance * $step}]
    foreach {dx dy} [list 0 -$offset 0 $offset -$offset 0 $offset 0] {
      set free_x [expr {$x + $dx}]
      set free_y [expr {$y + $dy}]
      if {$free_x <= [$core xMin] || $free_x >= [$core xMax] || $free_y <= [$core yMin] || $free_y >= [$core yMax]} continue
      if {![inside_any $boxes $free_x $free_y]} { return [list $free_x $free_y] }
    }
  }
  return {}
}

set dense_pitch [expr {$spare_dense_pitch * $dbu}]
set base_pitch [expr {$spare_pitch * $dbu}]
set spacing [expr {0.6 * $dense_pitch}]
set places {}
set unit_boxes {}
dict for {unit region} $regions {
  lassign $region x1 y1 x2 y2
  lappend unit_boxes [list [expr {$x1 - $dense_pitch / 2}] [expr {$y1 - $dense_pitch / 2}] \
                           [expr {$x2 + $dense_pitch / 2}] [expr {$y2 + $dense_pitch / 2}]]
  foreach point [grid_points $x1 $y1 $x2 $y2 $dense_pitch] {
    set point [clear_of $reserved $core {*}$point $row_height]
    if {![llength $point]} continue
    set near 0
    foreach place $places {
      if {hypot([lindex $place 1] - [lindex $point 0], [lindex $place 2] - [lindex $point 1]) < $spacing} { set near 1 }
    }
    if {!$near} { lappend places [list $unit {*}$point] }
  }
}
foreach point [grid_points [$core xMin] [$core yMin] [$core xMax] [$core yMax] $base_pitch] {
  set point [clear_of $reserved $core {*}$point $row_height]
  if {[llength $point] && ![inside_any $unit_boxes {*}$point]} {
    lappend places [list core {*}$point]
  }
}

# GROUPS
# Each group's cells stand in a row from its place, and detailed placement
# legalizes them with the rest. Inputs go to tie cells of at most the
# Liberty fanout limit each, the flip-flop's reset to a tie-high. Gates and
# ties are set dont_touch so that repair neither removes nor resizes them.
# The flip-flops are left free, since the tree builder must connect their
# clock pins.
set clock_net [[$block findBTerm clk_core] getNet]
set db [ord::get_db]
proc tie_pin {block db group kind pin} {
  upvar #0 spare_ties ties
  set key "$group $kind"
  if {![dict exists $ties $key] || [dict get $ties $key loads] >= $::spare_tie_fanout} {
    set count [expr {[dict exists $ties $key] ? [dict get $ties $key count] + 1 : 0}]
    set master [expr {$kind eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set name "spare_${group}_tie${kind}_$count"
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [expr {$kind eq "high" ? "L_HI" : "L_LO"}]] connect $net
    lappend ::spare_fixed $inst
    dict set ties $key [dict create count $count loads 0 net $net inst $inst]
  }
  $pin connect [dict get $ties $key net]
  dict set ties $key loads [expr {[dict get $ties $key loads] + 1}]
  return [dict get $ties $key inst]
}

set spare_ties {}
set spare_fixed {}
set group 0
set spare_count 0
foreach place $places {
  lassign $place unit x y
  set row_y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height) * $row_height}]
  set cursor [expr {[$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width}]
  set members {}
  foreach {master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_[string map {sg13g2_ {}} $master]_$index"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } else {
          set tie [tie_pin $block $db $group [expr {$pin eq "RESET_B" ? "high" : "low"}] $iterm]
          if {$tie ni $members} { lappend members $tie }
        }
      }
      if {[$inst findITerm CLK] eq "NULL"} { lappend spare_fixed $inst }
      lappend members $inst
    }
  }
  foreach inst $members {
    $inst setLocation [expr {min($cursor, [$core xMax] - [[$inst getMaster] getWidth])}] $row_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    incr spare_count
  }
  puts [format "spare group %d for %s at (%.1f, %.1f) um" $group $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr group
}
puts "spare cells: $spare_count in $group groups"

# A dont_touch cell is skipped by global_connect, so the supplies are joined
# first.
global_connect
foreach inst $spare_fixed { $inst setDoNotTouch 1 }
