# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_libs [list \
  $sram_views/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_views/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]

# READ
read_liberty -lib -overwrite $cell_lib {*}$macro_libs
set include_args {}
foreach folder $::env(RTL_INCLUDES) { lappend include_args -I $folder }
read_slang --top $top {*}$include_args -D SYNTHESIS {*}$::env(RTL_FILES)
hierarchy -check -top $top

# REGISTERS AS THE RTL HAS THEM
# Each flip-flop takes the smallest public name of the net that it drives,
# which is the name that a reading of the flattened RTL gives the register.
# Synthesis and the register alias list both read the design through this
# file, so the two can't name a register differently.
yosys proc
chformal -remove
flatten
opt_expr -keepdc
opt_clean
memory_collect
memory_map
opt_clean
simplemap {t:$dff} {t:$adff} {t:$aldff} {t:$dffe} {t:$adffe}
techmap -map [file dirname [info script]]/register_load.v {t:$_ALDFF_*}
