# The equalized-chip pins stand on the east edge beside the lane block,
# from the tap area's top down to the band under the window block.
source [file dirname [info script]]/lane_area.tcl
set east_low [expr {max($band_low, [dict get $lane_block_area bottom])}]
set east_high [expr {min($band_high, [lindex [dict get $lane_block_area tap] 3])}]
