source [file dirname [info script]]/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set result_dir $::env(RESULT_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set_thread_count 4

# LIBRARIES
# Only one corner is loaded. With both corners in the session, the fast model
# is written with the slow corner's clock-to-output.
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "VIEW_CORNER is '$corner', not slow or fast" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram_views/lib/${master}_$sram_corner.lib
}

# DESIGN AND CONSTRAINTS
read_db $result_dir/final.odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set mode [file rootname [file tail $::env(SDC_FILE)]]

# SDC
# The mode's constraints as the timer holds them, with the port budgets
# already counted from the clock arrivals of the final layout.
if {"sdc" in $views} {
  write_sdc -no_timestamp $view_dir/${top}_$mode.sdc
}

# ABSTRACT
# Every layer that the block uses is blocked whole, so the chip crosses the
# macro on TopMetal2 only.
if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}

# TIMING MODEL
# The clock ports keep the slew of the SDC's driving cell but lose its delay,
# which the chip's clock tree supplies. The model would otherwise add that
# delay to every clock arc (0.14 ns on clk_core at slow). OpenSTA has no
# command to remove a driving cell, so its internal one is given no cell.
if {"lib" in $views} {
  foreach port [get_ports {clk_core clk_cfg}] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags {}] all
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
  }
  write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
}
