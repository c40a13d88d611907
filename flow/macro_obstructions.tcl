# SRAM ROUTING OBSTRUCTIONS
# Signals cross an SRAM on TopMetal1 alone. With only its abstract to go by,
# the detailed router ran about 100 nets that cross the tap store down to
# Metal4 and Metal5 inside it, and left 90 to 140 shorts and spacing markers
# there. Blocking every layer instead sent nets between the two sides of the
# tap store round its west end, up to 0.22 pF, which the placement estimates
# of the repair steps do not see. So Metal2 to Metal4 are blocked over every
# SRAM apart from a strip along the pin edge, and Metal5 over the whole SRAM.
# Every stage that routes holds them: global routing puts them in and fill
# takes them out, and the ECO stage puts them back for its own routing.
# Returns the number of obstructions made.
proc add_macro_obstructions {block} {
  global macro_pin_strip macro_blocked_layers macro_covered_layers
  set tech [ord::get_db_tech]
  set made 0
  set strip [expr {round($macro_pin_strip * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    lassign [[$inst findITerm A_CLK] getAvgXY] -> pin_x pin_y
    if {$pin_y - $y1 < $y2 - $pin_y} {
      incr y1 $strip
    } else {
      incr y2 -$strip
    }
    foreach layer $macro_blocked_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y1 [$box xMax] $y2
      incr made
    }
    foreach layer $macro_covered_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr made
    }
  }
  return $made
}

# Removes every obstruction that lies inside an SRAM and returns the count.
proc remove_macro_obstructions {block} {
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    foreach macro_box $macro_boxes {
      if {[$box xMin] >= [$macro_box xMin] && [$box xMax] <= [$macro_box xMax] &&
          [$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  return $removed
}
