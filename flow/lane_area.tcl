# LANE AREA
# The tap area lies in front of the tap store's pin edge, beyond the strip
# kept for its capture registers and hold cells, flush with the core's east
# edge. The window block is centred below it, past a gap for the
# multipliers and accumulators.
set lane_area_block [ord::get_db_block]
set lane_area_dbu [expr {double([$lane_area_block getDbUnitsPerMicron])}]
set lane_area_store ""
foreach inst [$lane_area_block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tap_store[./](u_sram[./])?u_sram$} [$inst getName]]} {
    set lane_area_store $inst
  }
}
if {$lane_area_store eq ""} { error "no tap store found for the lane block" }
set lane_area_core [$lane_area_block getCoreArea]
set tap_right [expr {[$lane_area_core xMax] / $lane_area_dbu}]
set tap_left [expr {$tap_right - $lane_block_width}]
set tap_top [expr {[[$lane_area_store getBBox] yMin] / $lane_area_dbu - $pin_edge_halo - $hold_strip_depth}]
set tap_bottom [expr {$tap_top - $lane_tap_depth}]
set window_centre [expr {($tap_left + $tap_right) / 2.0}]
set window_top [expr {$tap_bottom - $lane_mac_gap}]
set lane_block_area [dict create \
  tap [list $tap_left $tap_bottom $tap_right $tap_top] \
  window [list [expr {$window_centre - $window_width / 2.0}] [expr {$window_top - $window_depth}] \
    [expr {$window_centre + $window_width / 2.0}] $window_top] \
  bottom [expr {$window_top - $window_depth - $lane_mac_gap}]]
