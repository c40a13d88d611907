set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set_thread_count 4

# LIBRARIES
# The SRAM views come from the kit's own folder, whose Liberty gives A_DOUT
# its 64 fF limit in the file's unit. The fast SRAM view is characterized at
# -55 C, the cells' at -40 C.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_views/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_views/lib/${master}_fast_1p32V_m55C.lib
}

proc read_technology {} {
  global platform sram_views sram_masters
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_views/lef/$master.lef
  }
}

# The flow frees scan_en, which the functional SDC holds low, so that repair
# buffers its tree and times the shift paths between registers with the
# functional clocks. Reports read the SDC as written, as sign-off does.
#
# Once the tree is built, the SDC counts each port budget from the register
# whose clock arrival is nearest the mean, and it picks that register when it
# is read. The parasitics are therefore loaded first, as in the sign-off's
# timing. Read before them, the four-lane ECO of run P16 counted the port
# budgets from a lane 3 tap register and read the worst fast hold as
# +0.089 ns, where sign-off read +0.036 ns; with the parasitics first, the
# same session reads +0.036 ns. PARASITICS is the script that loads them.
proc read_constraints {{as_written 0} {parasitics {}}} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  uplevel #0 $parasitics
  read_sdc $::env(SDC_FILE)
  if {!$as_written} {
    unset_case_analysis [get_ports scan_en]
  }
}
