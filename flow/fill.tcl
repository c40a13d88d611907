source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/macro_obstructions.tcl
set_thread_count 8

read_db $result_dir/10_route_repair.odb

# MACRO OBSTRUCTIONS
# Routing is complete, so the obstructions over the SRAMs go.
set block [ord::get_db_block]
remove_macro_obstructions $block

# FILL
# Plain fill cells only, because the kit's decap cells break Metal1 spacing
# once the wires are in place.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $result_dir/11_fill.odb
