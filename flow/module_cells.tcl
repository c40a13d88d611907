yosys -import

set top $::env(TOP)
set report_dir $::env(REPORT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_libs [list \
  $sram_views/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_views/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
              sg13g2_dlygate4sd3_1 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4
              sg13g2_einvn_8 sg13g2_antennanp sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1
              sg13g2_sdfrbpq_2 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1} {
  lappend dont_use -dont_use $cell
}

# HIERARCHICAL SYNTHESIS
# The same mapping as the flat run, with every module kept, so that cells
# can be counted per module. Cross-boundary optimization is lost, so the sum
# runs a little above the flat netlist.
read_liberty -lib -overwrite $cell_lib {*}$macro_libs
set include_args {}
foreach folder $::env(RTL_INCLUDES) { lappend include_args -I $folder }
read_slang --top $top --keep-hierarchy {*}$include_args -D SYNTHESIS {*}$::env(RTL_FILES)
chformal -remove
hierarchy -check -top $top
synth -top $top -booth -noabc
dfflibmap -liberty $cell_lib {*}$dont_use
opt
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
  -D [expr {round($::env(CORE_PERIOD_NS) * 1000)}]
opt_clean -purge

# COUNT
proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  if {![regexp {(\d+) objects} $text -> number]} { error "select -count gave '$text'" }
  return $number
}

set modules [split [string trim [tee -q -s result.string select -list-mod =* =A:blackbox %d]] \n]
set instances [dict create $top 1]
set order [list $top]
for {set index 0} {$index < [llength $order]} {incr index} {
  set parent [lindex $order $index]
  foreach module $modules {
    set used [count [list =$parent/t:$module]]
    if {$used == 0} continue
    if {![dict exists $instances $module]} {
      dict set instances $module 0
      lappend order $module
    }
    dict incr instances $module [expr {$used * [dict get $instances $parent]}]
  }
}

# slang gives every instance a module of its own, named module$path.
set file [open $report_dir/module_cells.txt w]
puts $file [format "%-48s %-24s %8s %8s" instance module cells flops]
set total 0
set total_flops 0
set rows {}
foreach module $order {
  set own [count [list =$module/t:sg13g2_*]]
  set aside [count [list =$module/t:sg13g2_buf_* =$module/t:sg13g2_tiehi =$module/t:sg13g2_tielo %u]]
  set flops [count [list =$module/t:sg13g2_dfrbp* =$module/t:sg13g2_dfrbpq* %u]]
  set copies [dict get $instances $module]
  set cells [expr {($own - $aside) * $copies}]
  set flops [expr {$flops * $copies}]
  incr total $cells
  incr total_flops $flops
  set name [string trimleft $module \\]
  if {![regexp {^([^$]+)\$[^.]+\.?(.*)$} $name -> definition path]} {
    set definition $name
    set path ""
  }
  if {$path eq ""} { set path "(top)" }
  lappend rows [list $path $definition $cells $flops]
}
foreach row [lsort -index 0 $rows] {
  puts $file [format "%-48s %-24s %8d %8d" {*}$row]
}
puts $file [format "%-48s %-24s %8d %8d" total "" $total $total_flops]
puts $file "\nLogic cells of each instance without its submodules, buffers and ties aside."
close $file
