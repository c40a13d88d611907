source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl
set_thread_count 8

read_db $result_dir/8_global_route.odb

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set route_args [list -output_drc $report_dir/9_detail_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round of diodes needs another pass of the router over the changed nets.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas $diode_cell -iterations 1
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $report_dir/9_detail_route_antennas.txt]
set markers [drt::detailed_route_num_drvs]

write_db $result_dir/9_detail_route.odb

# EXTRACTION
# Extraction rewrites the wires and drops the router's patches, so it runs
# only once the database is written.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/9_detail_route.spef
set ::clock_tree_built 1
read_constraints 0 [list read_spef $result_dir/9_detail_route.spef]
write_stage_report 9_detail_route "extracted, nominal rules at both corners" [list \
  "router markers $markers" "antenna nets $antenna_nets"]
