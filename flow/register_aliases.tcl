yosys -import

set top $::env(TOP)

# The front end of synthesis up to the naming of the flip-flops, so that each
# flip-flop here gets the name that synthesis gives it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty -lib -overwrite $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_views/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_views/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_slang --top $top -D SYNTHESIS {*}$::env(RTL_FILES)
hierarchy -check -top $top
yosys proc
flatten
opt_expr -keepdc
opt_clean
memory_collect
memory_map
opt_clean
simplemap {t:$dff} {t:$adff} {t:$aldff} {t:$dffe} {t:$adffe}
techmap -map [file dirname [info script]]/register_load.v {t:$_ALDFF_*}
write_json $::env(ALIAS_JSON)
exec python3 [file dirname [info script]]/register_aliases.py $::env(ALIAS_JSON) $::env(ALIAS_FILE) $top
