source [file dirname [info script]]/common.tcl
set_thread_count 4

# The ECO's database and parasitics, timed per mode as the sign-off times
# them: the mode's SDC as written, read after the parasitics, one mode a
# session. The port reference registers are those that the SDC picked.
read_db $result_dir/12_eco.odb
set ::clock_tree_built 1
read_constraints 1 {
  read_spef -corner slow $result_dir/12_eco_max_rc.spef
  read_spef -corner fast $result_dir/12_eco_min_rc.spef
}

set mode $::env(MODE)
foreach corner {slow fast} {
  puts [format "%-5s %-5s setup WNS %8.3f ns  hold WNS %8.3f ns" $mode $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "$mode port reference $clock $pin"
}
