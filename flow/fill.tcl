source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count 8

read_db $result_dir/10_route_repair.odb

# MACRO BLOCKAGES
# The routing obstructions that global routing put over the SRAMs go now
# that routing is complete.
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  foreach macro_box $macro_boxes {
    if {[$box xMin] >= [$macro_box xMin] && [$box xMax] <= [$macro_box xMax] &&
        [$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax]} {
      odb::dbObstruction_destroy $obstruction
      break
    }
  }
}

# FILL
# Plain fill cells only, because the kit's decap cells break Metal1 spacing
# once the wires are in place.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $result_dir/11_fill.odb
