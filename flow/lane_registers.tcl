# LANE REGISTERS
# Each lane's tap registers stand in a slice of the area in front of the
# tap store's pins, lanes side by side from west to east. A slice holds its
# lane's flip-flops in columns, one output bit of the tap select after
# another, so that the 24 registers that one select bit reads lie together
# and the selected tap leaves at the bottom of its column towards the
# multipliers. The window, its sample and the frame's select registers form
# one block below the lanes, at their centre. All are held through global
# placement and released with the capture registers.
source [file dirname [info script]]/lane_area.tcl
lassign [dict get $lane_block_area tap] block_left block_bottom block_right block_top

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc flip_flops {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc bit_index {inst} {
  if {![regexp {\[(\d+)\](\[(\d+)\])?\$} [plain_name $inst] -> first -> second]} {
    error "no bit index in [plain_name $inst]"
  }
  return [expr {$second eq "" ? $first : $first * 1000 + $second}]
}

# Places a list of flip-flops in columns across the box, filling each column
# from the top, rows spread evenly over the box's depth.
proc place_columns {insts x1 y1 x2 y2 columns} {
  global block dbu site_width row_height core held
  set per_column [expr {int(ceil([llength $insts] / double($columns)))}]
  set row_first [expr {int(ceil(($y1 * $dbu - [$core yMin]) / double($row_height)))}]
  set row_last [expr {int(floor(($y2 * $dbu - [$core yMin]) / double($row_height))) - 1}]
  set rows [expr {$row_last - $row_first + 1}]
  if {$rows < $per_column} { error "[llength $insts] flip-flops need $per_column rows, the box has $rows" }
  set pitch [expr {($x2 - $x1) / double($columns)}]
  set index 0
  foreach inst $insts {
    set column [expr {$index / $per_column}]
    set slot [expr {$index % $per_column}]
    set width [[$inst getMaster] getWidth]
    set centre [expr {($x1 + ($column + 0.5) * $pitch) * $dbu}]
    set x [expr {[$core xMin] + round(($centre - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    set row [expr {$row_last - int($slot * $rows / double($per_column))}]
    set y [expr {[$core yMin] + $row * $row_height}]
    $inst setOrient [row_orientation $block $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
  }
}

# TAP SLICES
set lanes 0
while {[llength [flip_flops "u_fir.gen_lane\\\[$lanes\\\].u_lane.taps\\\[*"]]} { incr lanes }
if {$lanes < 2} { error "found $lanes lanes" }
set slice [expr {($block_right - $block_left) / double($lanes)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix "u_fir.gen_lane\\\[$lane\\\].u_lane"
  set ordered {}
  foreach inst [flip_flops "$prefix.taps\\\[*"] {
    set bit [bit_index $inst]
    set column [expr {$bit % 20}]
    lappend ordered [list $column [expr {-($bit / 20)}] $inst]
  }
  set selected {}
  foreach half {i q} offset {0 10} {
    foreach inst [flip_flops "$prefix.taps_selected_$half\\\[*"] {
      lappend selected [list [expr {[bit_index $inst] + $offset}] $inst]
    }
  }
  if {[llength $ordered] != 480 || [llength $selected] != 20} {
    error "lane $lane has [llength $ordered] tap and [llength $selected] selected-tap flip-flops"
  }
  set insts {}
  foreach entry [lsort -index 1 -integer [lsort -index 0 -integer $ordered]] { lappend insts [lindex $entry 2] }
  set left [expr {$block_left + $lane * $slice}]
  set right [expr {$left + $slice}]
  set bottom [expr {$block_bottom + 4 * $row_height / double($dbu)}]
  place_columns $insts $left $bottom $right $block_top $lane_columns
  set outputs {}
  foreach entry [lsort -index 0 -integer $selected] { lappend outputs [lindex $entry 1] }
  place_columns $outputs $left $block_bottom $right $bottom 10
}

# WINDOW BLOCK
lassign [dict get $lane_block_area window] window_left window_bottom window_right window_top
set ordered {}
foreach inst [flip_flops "u_fir.window\\\[*"] {
  set bit [bit_index $inst]
  set word [expr {$bit / 1000}]
  set position [expr {$bit % 1000}]
  lappend ordered [list [expr {$position % 16}] [expr {$word * 2 + $position / 16}] $inst]
}
set others {}
foreach pattern [list "u_fir.window_next*" "u_fir.gen_lane\\\[0\\\].u_lane.window_sample*" "u_fir.gen_lane\\\[0\\\].u_lane.sequence_select*"] {
  set found [flip_flops $pattern]
  if {![llength $found]} { error "no flip-flop matches $pattern" }
  set others [concat $others $found]
}
if {[llength $ordered] != 384} { error "found [llength $ordered] window flip-flops" }
set insts {}
foreach entry [lsort -index 1 -integer [lsort -index 0 -integer $ordered]] { lappend insts [lindex $entry 2] }
place_columns [concat $insts $others] $window_left $window_bottom $window_right $window_top $window_columns
puts "lane block: $lanes lanes, [llength $held] flip-flops held"
