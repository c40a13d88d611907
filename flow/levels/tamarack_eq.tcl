# OUTLINE
# The die is fixed at RTL freeze. The scan netlist of the full RTL at two
# lanes holds 988,440 um2 of standard cells (ABC's buffers removed, ties
# shared) and the five macros 671,260 um2, so 56% utilization needs a core of
# 2,963,750 um2. With a die 1.4 times as wide as it is high and the core 36
# sites (17.28 um) and 5 rows (18.90 um) inside its edge, the die is
# 1,484.8 um high, rounded up to 383 rows, and 1.4 times that wide on the
# site grid.
set die_width 2079.84
set die_height 1485.54

# TAP STORE AND LANES
# The tap store is centred on the east edge and the placer arranges the lanes.
set tap_store_place middle
set lane_block 0
