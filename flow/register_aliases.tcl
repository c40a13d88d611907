yosys -import

set top $::env(TOP)

source [file dirname [info script]]/synth_read.tcl
write_json $::env(ALIAS_JSON)
exec python3 [file dirname [info script]]/register_aliases.py $::env(ALIAS_JSON) $::env(ALIAS_FILE) $top
