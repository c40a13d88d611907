source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count 8

read_db $result_dir/9_detail_route.odb

# FILL
# Plain fill cells only, because the kit's decap cells break Metal1 spacing
# once the wires are in place.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $result_dir/10_fill.odb
