# OUTLINE
# Fixed from the first synthesis at four lanes by the rule of two lanes.
# The scan netlist holds 1,205,112 um2 of standard cells and the five macros
# 671,260 um2, so 56% utilization needs a core of 3,350,664 um2. With the
# die 1.4 times as wide as it is high and the same core margins, the die is
# 1,578.3 um high, rounded to 408 rows, and 1.4 times that wide on the
# site grid.
set die_width 2211.84
set die_height 1580.04

# TAP STORE AND LANES
# The tap store sits at the top of the band with its pins facing the lanes,
# which the placer arranges below it. A lane block with each lane's tap
# registers held in a slice in front of the pins (LANE_BLOCK=1) spread the
# select and window broadcasts over 746 um and lost 0.38 ns at global route.
set tap_store_place top
set lane_block [expr {[info exists ::env(LANE_BLOCK)] ? $::env(LANE_BLOCK) : 0}]
set lane_block_width 746.0           ;# tap area, flush with the east core edge, um
set lane_tap_depth 360.0             ;# tap area depth below the tap store's hold strip, um
set lane_columns 8                   ;# flip-flop columns in each lane's slice
set lane_mac_gap 120.0               ;# multipliers and accumulators between taps and window, um
set window_width 380.0
set window_depth 180.0
set window_columns 16                ;# one for each bit of the window sample
