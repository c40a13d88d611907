# STAGE REPORT
# Timing is read with the SDC as written, so scan_en is held low again for the
# report. The extra lines are the stage's own figures (overflow, router
# markers, antenna nets).
proc write_stage_report {stage parasitics {extra {}}} {
  global report_dir
  set_case_analysis 0 [get_ports scan_en]

  set summary [list "parasitics: $parasitics"]
  foreach corner {slow fast} {
    lappend summary [format "%-5s setup WNS %8.3f ns  TNS %10.2f ns  hold WNS %8.3f ns  TNS %10.2f ns" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }

  # Hold at the SRAM inputs, the largest hold requirement in the design
  set macro_inputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {[get_full_name [get_nets -quiet -of_objects $pin]] ne ""} { lappend macro_inputs $pin }
  }
  foreach corner {slow fast} {
    set worst 1e30
    set failing 0
    foreach path [find_timing_paths -to $macro_inputs -path_delay min -scenes $corner -group_path_count [llength $macro_inputs] \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [$path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} { incr failing }
    }
    lappend summary [format "%-5s hold WNS at SRAM inputs %8.3f ns, %d failing" $corner [expr {$worst * 1e9}] $failing]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {cells 0 flops 0 buffers 0 delays 0 clock 0 diodes 0 fill 0}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match sg13g2_fill_* $name]} {
      dict incr counts fill
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[$inst findITerm SCD] ne "NULL"} { dict incr counts flops }
    if {[string match sg13g2_dlygate* $name]} { dict incr counts delays }
    if {[string match sg13g2_buf_* $name]} { dict incr counts buffers }
    if {[string match sg13g2_antennanp $name]} { dict incr counts diodes }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { dict incr counts clock }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  lappend summary [format "cells %d (%d flip-flops, %d buffers, %d delay cells, %d clock tree cells, %d diodes), %d fill cells" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts delays] \
    [dict get $counts clock] [dict get $counts diodes] [dict get $counts fill]]
  lappend summary [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f %% of the core" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend summary {*}$extra

  sta::redirect_file_begin $report_dir/${stage}_report.txt
  puts "SUMMARY"
  puts [join $summary \n]
  puts ""
  puts "SETUP, SLOW CORNER"
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout}
  puts "HOLD, SLOW CORNER"
  report_checks -path_delay min -scenes slow -group_path_count 3 -format end
  report_checks -path_delay min -scenes slow -fields {slew cap fanout}
  puts "HOLD, FAST CORNER"
  report_checks -path_delay min -scenes fast -group_path_count 3 -format end
  puts "CLOCK SKEW"
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  puts "ELECTRICAL"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts [join $summary \n]
}
