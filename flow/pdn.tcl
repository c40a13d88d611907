source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl

read_db $result_dir/3_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows and vertical TopMetal1 straps, which are also
# the block's supply pins. TopMetal2 is the chip's and stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_vertical
add_pdn_stripe -grid core -layer $rail_layer -width 0.44 -followpins
add_pdn_stripe -grid core -layer $strap_layer_vertical -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer_vertical]

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as full-height Metal4 stripes.
# Horizontal Metal5 straps cross them over the whole macro and join them to
# the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer_horizontal -width 2.2 -pitch 22.68 -offset 11.34
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer_horizontal]
add_pdn_connect -grid sram -layers [list $strap_layer_horizontal $strap_layer_vertical]

pdngen

write_db $result_dir/4_pdn.odb
