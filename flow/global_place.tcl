source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl

read_db $result_dir/4_pdn.odb
read_constraints

# CAPTURE REGISTERS
# A read from the SRAMs leaves well under a nanosecond at the slow corner, so
# the flip-flops that a macro output drives directly are placed in the first
# two rows in front of the macro's pins, each as close to its pin as the row
# allows, and held there through global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]
set halo [expr {round($pin_edge_halo * $dbu)}]

proc row_orientation {block y} {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { return [$row getOrient] }
  }
  error "no row at y = $y"
}

set held {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} continue
      lassign [$iterm getAvgXY] -> x
      lappend captures [list $x [$load getInst]]
    }
  }
  if {![llength $captures]} continue

  if {[$macro getOrient] eq "MX"} {
    set first [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set rows [list $first [expr {$first + $row_height}]]
  } else {
    set first [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row_height - 1) * $row_height}]
    set rows [list $first [expr {$first - $row_height}]]
  }
  set start [expr {[$core xMin] + (([$box xMin] - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  set ends [list $start $start]
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x inst
    set width [[$inst getMaster] getWidth]
    set wanted [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set choice [expr {max($wanted, [lindex $ends 0]) <= max($wanted, [lindex $ends 1]) ? 0 : 1}]
    set x [expr {max($wanted, [lindex $ends $choice])}]
    set y [lindex $rows $choice]
    if {$x + $width > [$box xMax]} { error "no room for [$inst getName] in front of [$macro getName]" }
    $inst setOrient [row_orientation $block $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset ends $choice [expr {$x + $width}]
    lappend held $inst
  }
}

# LANE BLOCK
# Where the level has a lane block, its registers are held in their places
# through global placement too.
if {$lane_block} {
  source [file dirname [info script]]/lane_registers.tcl
}

# PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

foreach inst $held { $inst setPlacementStatus PLACED }

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl
global_connect

write_db $result_dir/5_global_place.odb
