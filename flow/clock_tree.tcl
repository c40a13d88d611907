source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/stage_report.tcl
set_thread_count 8

read_db $result_dir/6_clone.odb
read_constraints
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every data port gets a buffer of its own. scan_mode is held by case
# analysis, which buffer_ports skips, so that is lifted while the buffers go
# in. The SDC is read again after the tree.
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on its macro tree beside the clock gates and
# balanced them 0.9 ns later than their capture registers, which the read path
# can't spare. Their clock pins are left out of the tree and joined to it
# afterwards, next to their capture registers.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm A_CLK] disconnect
  lappend srams $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driver"
}

# CLOCK TREE
# The kit's Liberty limits every output to a fanout of 8, clock nets too, so
# a leaf buffer takes at most 8 sinks and the trunk is rebuffered at a fixed
# distance. The tree builder's dummy loads are left out, because they only
# even out leaf loads and have no function.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets -dont_use_dummy_load

# A small tree, such as that of clk_cfg, can come out with its root driving
# more than 8 buffers. Such loads are split into groups of 8 by position,
# each behind a new buffer, so that every load gains the same stage.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list {*}[$iterm getAvgXY] $iterm] }
  }
  if {[llength $loads] <= $cts_cluster_size} continue
  set master [[[driver_of $net] getInst] getMaster]
  set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 1 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "clkbuf_split_${group}_[$net getName]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set x 0
    set y 0
    foreach member $members {
      lassign $member -> member_x member_y iterm
      $iterm disconnect
      $iterm connect $output
      incr x $member_x
      incr y $member_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
}

# Each SRAM gets a buffer of the same kind as the leaf buffer of the capture
# register nearest its clock pin, driven from the same net, so that both see
# the same latency. That net is one level up the tree and has room under the
# fanout limit.
foreach sram $srams {
  lassign [[$sram findITerm A_CLK] getAvgXY] -> pin_x pin_y
  set nearest ""
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} continue
      lassign [[$load getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$load getInst]]
      }
    }
  }
  if {$nearest eq ""} { error "[$sram getName] has no capture register" }
  set leaf [[driver_of [[[lindex $nearest 1] findITerm CLK] getNet]] getInst]
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    error "the capture registers of [$sram getName] hang on [$leaf getName], which is no buffer"
  }
  set parent [[$leaf findITerm A] getNet]
  set loads [expr {[llength [$parent getITerms]] - 1}]
  if {$loads >= $cts_cluster_size} {
    error "[$parent getName] already drives $loads clock pins"
  }

  set name "clkbuf_sram_[string map {. _ / _} [$sram getName]]"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  [$sram findITerm A_CLK] connect $net
  $buffer setOrient [$leaf getOrient]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
}

# SINKS ON TRUNK NETS
# The tree builder leaves a few registers on nets that also drive clock
# buffers, so they arrive a stage earlier than their neighbours behind the
# leaf buffers. In release 1.1 they were the earliest sinks of clk_core, up
# to 0.17 ns ahead of their group at the slow corner. Every such register
# gets a buffer of its own beside the group, near or far. Clock gates on
# these nets are left as they are, because the builder already balanced the
# gate with the registers behind it, and a buffer added here made the
# 4,871 registers behind three gates 0.10 ns late in release 1.1.
set sink_buffers 0
set trunk_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set feeds_buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set feeds_buffers 1
      continue
    }
    if {[string match sg13g2_slgcp_* $master]} continue
    lassign [$iterm getAvgXY] -> x y
    lappend sinks [list $x $y $iterm]
  }
  if {!$feeds_buffers || ![llength $sinks]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap item $sinks { lindex $item 0 }]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $sinks { lindex $item 1 }]] / [llength $sinks]}]
  set name clkbuf_sink_$sink_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_sink_buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach item $sinks {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  incr sink_buffers
  incr trunk_sinks [llength $sinks]
}
puts "buffered $trunk_sinks registers on $sink_buffers trunk nets"
global_connect
detailed_placement

# PORT BUDGETS
# With the tree in place the SDC is read again, so that the port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints 0 {estimate_parasitics -placement}

# SETUP AND HOLD REPAIR
# Both corners are loaded, so repair covers slow and fast at once. Hold at the
# SRAM inputs is about 1 ns at the slow corner and takes delay cells. Setup
# is repaired here for the last time, with a margin for the extracted layout
# at maximum RC.
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_stage_report 7_clock_tree "placement estimate"
write_db $result_dir/7_clock_tree.odb
