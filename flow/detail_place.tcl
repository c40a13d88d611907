source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl

read_db $result_dir/5_global_place.odb
read_constraints
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
detailed_placement

# SETUP REPAIR
# Hold waits for the clock tree, where it is repaired at both corners. The
# margin keeps the solver's heavy stages off zero, so that wires added by the
# tree and routing do not pull them away from the lighter ones.
estimate_parasitics -placement
repair_timing -setup -setup_margin $placement_setup_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $result_dir/6_detail_place.odb
