source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl

read_db $result_dir/6_detail_place.odb
read_constraints 1
estimate_parasitics -placement

set block [ord::get_db_block]

# NETS THROUGH BUFFERS
# Placement and electrical repair have buffered the wide nets, so a
# register's loads are the first pins beyond its buffer tree.
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "buffer [$inst getName] has no output"
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "buffer [$inst getName] has no input"
}

proc net_tree {net} {
  set loads {}
  set ports {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [[buffer_output $inst] getNet] ne "NULL"} {
        lappend buffers $inst
        lappend nets [[buffer_output $inst] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports $bterm }
    }
  }
  return [list $loads $ports $buffers]
}

proc root_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $driver }
    set net [[buffer_input [$driver getInst]] getNet]
  }
  return ""
}

proc functional_loads {inst} {
  lassign [net_tree [[$inst findITerm Q] getNet]] loads ports
  set result {}
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] ne "SCD"} { lappend result $iterm }
  }
  foreach bterm $ports {
    if {![string match scan_out* [$bterm getName]]} { lappend result $bterm }
  }
  return $result
}

# TIMING QUERIES
proc sta_pin {inst pin} {
  set name [string map {\\ {}} [$inst getName]]
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$pin]
}

proc pin_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -through $pin -scenes slow -path_delay max] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc cone_slack {inst} {
  return [pin_slack [sta_pin $inst Q]]
}

proc format_slack {slack} {
  if {$slack eq ""} { return "none" }
  return [format %.3f $slack]
}

proc timing_summary {} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%-5s setup WNS %8.3f ns  TNS %9.2f ns  hold WNS %8.3f ns" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  return $lines
}

# SCAN CHAINS
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc trace_chains {block count} {
  set chains {}
  set seen {}
  for {set index 0} {$index < $count} {incr index} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
      lassign [net_tree $net] loads ports
      set next ""
      foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
      }
      if {$next eq "" || [dict exists $seen $next]} break
      dict set seen $next $index
      lappend members $next
      set net [[$next findITerm Q] getNet]
    }
    if {$scan_out ni $ports} { error "scan chain $index does not reach scan_out\[$index\]" }
    lappend chains $members
  }
  return $chains
}

# A flip-flop whose only functional load is the data input of another
# flip-flop may be the first stage of a synchronizer.
proc ends_a_run {inst} {
  lassign [net_tree [[$inst findITerm Q] getNet]] loads ports
  set sinks {}
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] ne "SCD"} { lappend sinks [[$iterm getMTerm] getName] }
  }
  foreach bterm $ports {
    if {![string match scan_out* [$bterm getName]]} { lappend sinks port }
  }
  return [expr {$sinks eq "D"}]
}

# As after placement, a chain ends on a flip-flop that the functional reset
# clears and that is no synchronizer stage, so that scan_out is known after
# a reset.
proc can_end {inst previous} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} { return 0 }
  set driver [root_driver [$reset getNet]]
  if {$driver eq "" || ([string match *dbITerm $driver] &&
                        [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]])} { return 0 }
  if {[ends_a_run $inst] || [string match *stage* [$inst getName]]} { return 0 }
  return [expr {$previous eq "" || ![string match *stage1* [$previous getName]]}]
}

set chains_before [trace_chains $block $scan_chains]

# REGISTERS
# Every flip-flop of the FIR and the tap store is a candidate: the window,
# tap and sequencing registers with the lanes' own pipeline, which the rule
# below then leaves alone.
set clone_patterns {u_fir.* u_tap_store.*}
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm D] eq "NULL" || [$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $clone_patterns {
    if {[string match $pattern $name]} {
      lappend registers $inst
      break
    }
  }
}
if {![llength $registers]} { error "no register matches $clone_patterns" }

set timing_before [timing_summary]
set fanout_before {}
set slack_before {}
foreach inst $registers {
  dict set fanout_before $inst [llength [lindex [net_tree [[$inst findITerm Q] getNet]] 0]]
  dict set slack_before $inst [cone_slack $inst]
}

# LOCATIONS
proc load_point {load} {
  set box [$load getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A macro that stands against a core edge can only be passed round its other
# end, so two points on either side of it are as far apart as that detour.
# Copies then serve the loads on one side of the tap store each, and only
# their data inputs cross it.
set core_box [$block getCoreArea]
set edge_gap [expr {20 * [$block getDbUnitsPerMicron]}]
set detours {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend detours [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [expr {[$box xMin] - [$core_box xMin] > $edge_gap}] [expr {[$core_box xMax] - [$box xMax] > $edge_gap}] \
    [expr {[$box yMin] - [$core_box yMin] > $edge_gap}] [expr {[$core_box yMax] - [$box yMax] > $edge_gap}]]
}

proc detour {low high a_across b_across open_low open_high} {
  set best ""
  if {$open_low} { set best [expr {2.0 * (min($a_across, $b_across) - $low)}] }
  if {$open_high} {
    set other [expr {2.0 * ($high - max($a_across, $b_across))}]
    if {$best eq "" || $other < $best} { set best $other }
  }
  return [expr {$best eq "" ? 0.0 : $best}]
}

proc distance {a b} {
  global detours
  lassign $a ax ay
  lassign $b bx by
  set length [expr {abs($ax - $bx) + abs($ay - $by)}]
  foreach box $detours {
    lassign $box x1 y1 x2 y2 open_west open_east open_south open_north
    if {min($ay, $by) < $y1 && max($ay, $by) > $y2 && min($ax, $bx) > $x1 && max($ax, $bx) < $x2} {
      set length [expr {$length + [detour $x1 $x2 $ax $bx $open_west $open_east]}]
    } elseif {min($ax, $bx) < $x1 && max($ax, $bx) > $x2 && min($ay, $by) > $y1 && max($ay, $by) < $y2} {
      set length [expr {$length + [detour $y1 $y2 $ay $by $open_south $open_north]}]
    }
  }
  return $length
}

# SELECTION
# A register is cloned when it has more than clone_fanout loads, or when its
# cone is within clone_margin of failing, because the clock tree and routing
# still take slack after this stage. Its worst load is critical, and so is
# any other whose slack lies within clone_window of the cone slack, up to
# clone_direct_max in all. The other loads are shared out among the clones,
# at most clone_fanout each where the copy limit allows.
set clone_fanout 32
set clone_margin 0.5
set clone_window 0.5
set clone_direct_max 4
set clone_copies_max 4
set clone_loads_min 8

set plans {}
foreach inst $registers {
  set loads [functional_loads $inst]
  set slack [dict get $slack_before $inst]
  set crowded [expr {[llength $loads] > $clone_fanout}]
  set tight [expr {$slack ne "" && $slack < $clone_margin}]
  if {!($crowded || $tight) || [llength $loads] < $clone_loads_min} continue

  set ranked {}
  foreach load $loads {
    set load_slack ""
    if {[string match *dbITerm $load]} {
      set load_slack [pin_slack [sta_pin [$load getInst] [[$load getMTerm] getName]]]
    }
    lappend ranked [list [expr {$load_slack eq "" ? 1e9 : $load_slack}] $load]
  }
  set critical {}
  set shared {}
  foreach pair [lsort -real -index 0 $ranked] {
    lassign $pair load_slack load
    if {![llength $critical] || ($slack ne "" && $load_slack < $slack + $clone_window && [llength $critical] < $clone_direct_max)} {
      lappend critical [list $load [load_point $load]]
    } else {
      lappend shared $load
    }
  }
  set clones [expr {min($clone_copies_max - 1, max(1, ([llength $shared] + $clone_fanout - 1) / $clone_fanout))}]
  dict set plans $inst [list $critical $shared $clones]
}

# NEXT-STATE CONES
# Gates in the data input cone of a register that gets copies keep reading
# the original. A copy is then loaded from the same function of the same
# registers as its original, and the sign-off's RTL comparison can pair it.
# The one-hot sequencing register failed that comparison when its own
# next-state gates read its copies.
set data_cone {}
set pending [lmap inst [dict keys $plans] { $inst findITerm D }]
while {[llength $pending]} {
  set pending [lassign $pending iterm]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[dict exists $data_cone $inst] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    dict set data_cone $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend pending $input }
    }
  }
}

# LOAD GROUPS
# The shared loads are cut into groups by recursive halving across the longer
# side of their spread, and the groups are then refined by k-means with a
# limit on the loads of each group.
proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc halve {items count} {
  if {$count == 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $items]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [halve [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [halve [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc group_points {group} {
  return [lmap item $group { lindex $item 1 }]
}

proc split_loads {loads count limit} {
  set items [lmap load $loads { list $load [load_point $load] }]
  set limit [expr {max($limit, ([llength $items] + $count - 1) / $count)}]
  set groups [halve $items $count]
  for {set pass 0} {$pass < 20} {incr pass} {
    set centers [lmap group $groups { centroid [group_points $group] }]
    set pairs {}
    for {set item 0} {$item < [llength $items]} {incr item} {
      for {set index 0} {$index < $count} {incr index} {
        lappend pairs [list [distance [lindex $items $item 1] [lindex $centers $index]] $item $index]
      }
    }
    set next [lrepeat $count {}]
    set placed {}
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair -> item index
      if {[dict exists $placed $item] || [llength [lindex $next $index]] >= $limit} continue
      dict set placed $item 1
      lset next $index [concat [lindex $next $index] [list [lindex $items $item]]]
    }
    if {[lsearch -exact [lmap group $next { llength $group }] 0] >= 0 || $next eq $groups} break
    set groups $next
  }
  return $groups
}

# CLONING
# A clone is the same master with every input on the original's driver, so
# it loads the same value on every edge. Each clone is placed at the middle
# of its group, and each critical load is driven without buffers by the
# nearest copy. The original stays in place when a critical load is nearest
# to it, and otherwise takes the group nearest to it and moves there.
proc place_at {inst point} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  lassign $point x y
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc nearest {point spots} {
  set best 0
  for {set index 1} {$index < [llength $spots]} {incr index} {
    if {[distance $point [lindex $spots $index]] < [distance $point [lindex $spots $best]]} { set best $index }
  }
  return $best
}

# A clone takes reset and scan enable from the leaf net of the same tree
# nearest to it, one with fewer than clone_leaf_fanout loads where there is
# one. Joined to the original's own leaf net instead, far clones made
# repair_design rebuild the reset tree as a chain of buffers, which took most
# of its recovery slack. The clock stays on the original's net until the
# clock tree is built.
set leaf_nets {}
proc nearest_leaf {pin net point} {
  global block leaf_nets clone_leaf_fanout
  if {![dict exists $leaf_nets $pin]} {
    set points {}
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
      dict lappend points [$iterm getNet] [load_point $inst]
    }
    set leaves {}
    dict for {leaf spread} $points {
      set loads [llength [lsearch -all -inline [lmap term [$leaf getITerms] { $term isInputSignal }] 1]]
      lappend leaves [list $leaf [root_driver $leaf] [centroid $spread] $loads]
    }
    dict set leaf_nets $pin $leaves
  }

  set root [root_driver $net]
  set best ""
  set index 0
  foreach leaf [dict get $leaf_nets $pin] {
    lassign $leaf candidate driver center loads
    if {$driver eq $root} {
      set key [list [expr {$loads >= $clone_leaf_fanout}] [distance $center $point]]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
          ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        set best [concat $key $index]
      }
    }
    incr index
  }
  if {$best eq ""} { return $net }
  set chosen [lindex $best 2]
  set leaves [dict get $leaf_nets $pin]
  lset leaves $chosen 3 [expr {[lindex $leaves $chosen 3] + 1}]
  dict set leaf_nets $pin $leaves
  return [lindex $leaves $chosen 0]
}

# The clones take D through one buffer beside the original, because the
# small gate that drives D was too slow across the lanes on the sequencing
# loop. repair_design meets the fanout limit with a chain of buffers, so a
# copy drives its group through leaf buffers instead, each in the middle of
# at most clone_leaf_fanout loads.
set clone_leaf_fanout 8

proc is_register_data {load} {
  if {![string match *dbITerm $load]} { return 0 }
  return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"}]
}

# A new net is named after its buffer, without the register names' '$',
# which the timer's SPEF reader does not resolve in a coupling node.
proc net_name {name} {
  return "[string map {$ _} $name]_net"
}
set clone_leaf_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set clone_data_buffer [[ord::get_db] findMaster sg13g2_buf_4]

set copies_of {}
set moved_of {}
set clone_count 0
set buffers_removed 0
set buffers_added 0
dict for {inst plan} $plans {
  lassign $plan critical shared count
  set groups [concat [list {}] [split_loads $shared $count $clone_fanout]]
  set spots [concat [list [load_point $inst]] [lmap group [lrange $groups 1 end] { centroid [group_points $group] }]]
  set moved 0
  if {0 ni [lmap item $critical { nearest [lindex $item 1] $spots }]} {
    set taken [expr {1 + [nearest [lindex $spots 0] [lrange $spots 1 end]]}]
    lset groups 0 [lindex $groups $taken]
    lset spots 0 [lindex $spots $taken]
    set groups [lreplace $groups $taken $taken]
    set spots [lreplace $spots $taken $taken]
    set moved 1
  }
  set direct [lrepeat [llength $spots] {}]
  foreach item $critical {
    set index [nearest [lindex $item 1] $spots]
    lset direct $index [concat [lindex $direct $index] [list $item]]
  }

  # A flip-flop's data input stays on the original, so that a shift chain
  # through cloned registers reads the register that the RTL has. From an
  # arbitrary state a copy need not equal its original, and the sign-off's
  # RTL comparison then finds no partner for the whole chain. The gates of
  # the matched registers' next-state cones stay on it for the same reason.
  for {set index 1} {$index < [llength $spots]} {incr index} {
    foreach list_name {groups direct} {
      set kept {}
      foreach item [lindex [set $list_name] $index] {
        set load [lindex $item 0]
        if {[is_register_data $load] || ([string match *dbITerm $load] && [dict exists $data_cone [$load getInst]])} {
          lset $list_name 0 [concat [lindex [set $list_name] 0] [list $item]]
        } else {
          lappend kept $item
        }
      }
      lset $list_name $index $kept
    }
  }

  set q_net [[$inst findITerm Q] getNet]
  lassign [net_tree $q_net] all_loads all_ports buffers
  foreach iterm $all_loads { $iterm disconnect }
  foreach bterm $all_ports { $bterm disconnect }
  set buffer_nets [lmap buffer $buffers { [buffer_output $buffer] getNet }]
  foreach buffer $buffers { odb::dbInst_destroy $buffer }
  foreach net $buffer_nets { odb::dbNet_destroy $net }
  incr buffers_removed [llength $buffers]

  set data_name "[$inst getName]_data"
  set data_buffer [odb::dbInst_create $block $clone_data_buffer $data_name]
  set data_net [odb::dbNet_create $block [net_name $data_name]]
  [buffer_input $data_buffer] connect [[$inst findITerm D] getNet]
  [buffer_output $data_buffer] connect $data_net
  place_at $data_buffer [load_point $inst]
  incr buffers_added

  set copies_list [list $inst]
  for {set number 1} {$number < [llength $spots]} {incr number} {
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$number"]
    [$clone findITerm Q] connect [odb::dbNet_create $block [string map {$ _} "[$q_net getName]_clone$number"]]
    lappend copies_list $clone
    incr clone_count
  }

  foreach copy $copies_list spot $spots {
    if {$copy eq $inst && !$moved} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || $pin in {Q SCD} || [$iterm getSigType] in {POWER GROUND}} continue
      if {$pin eq "D"} {
        set net $data_net
      } elseif {$pin ne "CLK"} {
        set net [nearest_leaf $pin $net $spot]
      }
      set input [$copy findITerm $pin]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $net
    }
  }

  foreach copy $copies_list spot $spots group $groups loads $direct {
    if {$copy ne $inst || $moved} { place_at $copy $spot }
    set net [[$copy findITerm Q] getNet]
    if {[llength $group] + [llength $loads] <= $clone_leaf_fanout} {
      set loads [concat $loads $group]
      set group {}
    }
    foreach item $loads { [lindex $item 0] connect $net }
    if {![llength $group]} continue
    set leaf_index 0
    foreach leaf [halve $group [expr {([llength $group] + $clone_leaf_fanout - 1) / $clone_leaf_fanout}]] {
      set name "[$copy getName]_leaf$leaf_index"
      set buffer [odb::dbInst_create $block $clone_leaf_buffer $name]
      set leaf_net [odb::dbNet_create $block [net_name $name]]
      [buffer_input $buffer] connect $net
      [buffer_output $buffer] connect $leaf_net
      foreach item $leaf { [lindex $item 0] connect $leaf_net }
      place_at $buffer [centroid [group_points $leaf]]
      incr leaf_index
      incr buffers_added
    }
  }
  dict set copies_of $inst $copies_list
  dict set moved_of $inst $moved
}
if {!$clone_count} { puts "No register needs a clone." }

# SCAN ORDER
# Every copy is a scan cell on a chain of its own clock, so it is loaded and
# unloaded like any other flip-flop. A clone with its scan input tied to its
# own Q would hold its value through shift, and the lanes that it drives
# could not be set from the chains. A copy that was placed here joins the
# chain right after the flip-flop nearest to it, rather than after its
# original, so that no scan wire crosses the lanes or loads the original's
# output. The clk_core chains are then evened out by moving flip-flops across
# the ends that neighbouring chains share near the north edge, and each chain
# gets a flip-flop that may end it as its last.
set chains {}
set inserted {}
set chain_class {}
foreach members $chains_before {
  set order {}
  foreach inst $members {
    if {[dict exists $copies_of $inst]} {
      set copies_list [dict get $copies_of $inst]
      if {[dict get $moved_of $inst]} {
        lappend inserted {*}$copies_list
      } else {
        lappend order $inst
        lappend inserted {*}[lrange $copies_list 1 end]
      }
      foreach copy $copies_list { dict set chain_class $copy [expr {[llength $chains] < $scan_core_chains}] }
    } else {
      lappend order $inst
    }
  }
  lappend chains $order
}

set member_points {}
foreach members $chains {
  foreach member $members { dict set member_points $member [load_point $member] }
}
foreach copy $inserted {
  set class [dict get $chain_class $copy]
  set point [load_point $copy]
  set best ""
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {($index < $scan_core_chains) != $class} continue
    foreach member [lindex $chains $index] {
      if {[dict exists $chain_class $member]} continue
      set gap [distance $point [dict get $member_points $member]]
      if {($best eq "" || $gap < [lindex $best 0]) && ![ends_a_run $member]} {
        set best [list $gap $index $member]
      }
    }
  }
  if {$best eq ""} { error "no scan chain takes [$copy getName]" }
  lassign $best -> index member
  set members [lindex $chains $index]
  lset chains $index [linsert $members [expr {[lsearch -exact $members $member] + 1}] $copy]
}

set total 0
foreach members [lrange $chains 0 [expr {$scan_core_chains - 1}]] { incr total [llength $members] }
for {set index 0} {$index < $scan_core_chains - 1} {incr index} {
  set joined [concat [lindex $chains $index] [lindex $chains [expr {$index + 1}]]]
  set cut [expr {round(($index + 1) * $total / double($scan_core_chains)) - round($index * $total / double($scan_core_chains))}]
  lset chains $index [lrange $joined 0 [expr {$cut - 1}]]
  lset chains [expr {$index + 1}] [lrange $joined $cut end]
}

set ordered {}
foreach members $chains {
  for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
    set previous [expr {$position > 0 ? [lindex $members [expr {$position - 1}]] : ""}]
    if {[can_end [lindex $members $position] $previous]} break
  }
  if {$position < 0} { error "scan chain [llength $ordered] has no flip-flop that can end it" }
  lappend ordered [concat [lreplace $members $position $position] [lrange $members $position $position]]
}
set chains $ordered

proc sweep {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver]} return
    set next [[buffer_input $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set relinked 0
set index 0
foreach members $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous $scan_in
  set previous_net [$scan_in getNet]
  foreach inst $members {
    set input [$inst findITerm SCD]
    if {[root_driver [$input getNet]] ne $previous} {
      set old [$input getNet]
      if {$old ne "NULL"} { $input disconnect }
      $input connect $previous_net
      sweep $old
      incr relinked
    }
    set previous [$inst findITerm Q]
    set previous_net [$previous getNet]
  }
  if {[root_driver [$scan_out getNet]] ne $previous} {
    set old [$scan_out getNet]
    if {$old ne "NULL"} { $scan_out disconnect }
    $scan_out connect $previous_net
    sweep $old
    incr relinked
  }
  incr index
}

# COPY CHECKS
# Before repair, every clone must take each input from the original's
# driver, and the copies together must drive exactly the original's loads.
set problems {}
dict for {inst copies_list} $copies_of {
  lassign [dict get $plans $inst] critical shared
  set expected [lsort [concat [lmap item $critical { lindex $item 0 }] $shared]]
  set found {}
  foreach copy $copies_list { lappend found {*}[functional_loads $copy] }
  if {[lsort $found] ne $expected} {
    lappend problems "copies of [$inst getName] drive [llength $found] loads instead of [llength $expected]"
  }
  foreach clone [lrange $copies_list 1 end] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {Q SCD} || ![$iterm isInputSignal]} continue
      if {[root_driver [$iterm getNet]] ne [root_driver [[$clone findITerm $pin] getNet]]} {
        lappend problems "[$clone getName] pin $pin differs from [$inst getName]"
      }
    }
  }
}
if {[llength $problems]} {
  puts [join $problems \n]
  error "[llength $problems] problems in the copies"
}

# LEGALIZATION AND REPAIR
# Repair runs with the flow's constraints, as after detailed placement.
# The comparison below reads the SDC as written again.
detailed_placement
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $placement_setup_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# CHAIN CHECKS
# Every scan flip-flop must sit on exactly one chain of its own clock, every
# chain must end on a flip-flop that may end it, and the clk_core chains must
# stay balanced.
set problems {}
set chains_after [trace_chains $block $scan_chains]
set on_chain 0
set lengths {}
set index 0
foreach members $chains_after {
  set expected [expr {$index < $scan_core_chains ? "clk_core" : "clk_cfg"}]
  foreach inst $members {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ne $expected} { lappend problems "chain $index holds [$inst getName] of $domain" }
  }
  if {![llength $members] || ![can_end [lindex $members end] [lindex $members end-1]]} {
    lappend problems "chain $index ends on [[lindex $members end] getName]"
  }
  incr on_chain [llength $members]
  lappend lengths [llength $members]
  incr index
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL"} { incr scan_flops }
}
if {$on_chain != $scan_flops} { lappend problems "$on_chain of $scan_flops scan flip-flops are on a chain" }
set core_lengths [lrange $lengths 0 [expr {$scan_core_chains - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - [tcl::mathfunc::min {*}$core_lengths] > max(1, 0.01 * $longest)} {
  lappend problems "clk_core chains range from [tcl::mathfunc::min {*}$core_lengths] to $longest flip-flops"
}
if {[llength $problems]} {
  puts [join $problems \n]
  error "[llength $problems] problems after cloning"
}

# REPORT
set timing_after [timing_summary]
set report [open $report_dir/6_clone_registers.txt w]
puts $report "CLONED REGISTERS"
puts $report [format "%-58s %6s  %-18s %8s %8s" register before "after, per copy" before after]
set named [lmap inst [dict keys $copies_of] { list [string map {\\ {}} [$inst getName]] $inst }]
foreach pair [lsort -dictionary -index 0 $named] {
  lassign $pair name inst
  set copies_list [dict get $copies_of $inst]
  set counts {}
  set worst ""
  foreach copy $copies_list {
    lappend counts [llength [lindex [net_tree [[$copy findITerm Q] getNet]] 0]]
    set slack [cone_slack $copy]
    if {$worst eq "" || ($slack ne "" && $slack < $worst)} { set worst $slack }
  }
  puts $report [format "%-58s %6d  %-18s %8s %8s" $name \
    [dict get $fanout_before $inst] [join $counts /] [format_slack [dict get $slack_before $inst]] [format_slack $worst]]
}
puts $report ""
puts $report "Fanout counts the input pins beyond the buffer tree, scan input included. Cone slack is the"
puts $report "worst setup slack of any path from the register, or from any of its copies after cloning,"
puts $report "at the slow corner with placement parasitics and the SDC as written."
puts $report [format "Cloned above %d loads, or below %.2f ns of cone slack with at least %d loads, in at most %d copies." \
  $clone_fanout $clone_margin $clone_loads_min $clone_copies_max]
puts $report [format "Up to %d loads within %.2f ns of the cone slack are driven unbuffered by the nearest copy." \
  $clone_direct_max $clone_window]
puts $report "[dict size $copies_of] registers cloned, $clone_count clones added, $buffers_removed buffers of the old trees removed,"
puts $report "$buffers_added leaf and data buffers added, $relinked scan links changed."
puts $report ""
puts $report "TIMING BEFORE"
puts $report [join $timing_before \n]
puts $report "TIMING AFTER"
puts $report [join $timing_after \n]
puts $report ""
puts $report "SCAN CHAINS"
for {set index 0} {$index < $scan_chains} {incr index} {
  puts $report [format "chain %d  %5d flip-flops before, %5d after" $index \
    [llength [lindex $chains_before $index]] [llength [lindex $chains_after $index]]]
}
puts $report ""
puts $report "EVERY CANDIDATE"
puts $report [format "%-58s %6s %8s %8s  %s" register fanout before after decision]
set rows {}
foreach inst $registers {
  set name [string map {\\ {}} [$inst getName]]
  set fanout [dict get $fanout_before $inst]
  set slack [dict get $slack_before $inst]
  if {[dict exists $copies_of $inst]} {
    set worst ""
    foreach copy [dict get $copies_of $inst] {
      set copy_slack [cone_slack $copy]
      if {$worst eq "" || ($copy_slack ne "" && $copy_slack < $worst)} { set worst $copy_slack }
    }
    set decision "[llength [dict get $copies_of $inst]] copies"
  } else {
    set worst [cone_slack $inst]
    set loads [llength [functional_loads $inst]]
    if {$loads < $clone_loads_min} {
      set decision "left, $loads functional loads"
    } else {
      set decision "left, $loads functional loads, slack [format_slack $slack]"
    }
  }
  lappend rows [list $name $fanout [format_slack $slack] [format_slack $worst] $decision]
}
foreach row [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $rows]] {
  puts $report [format "%-58s %6d %8s %8s  %s" {*}$row]
}
close $report

set listing [open $result_dir/6_clone_scan_chains.txt w]
set index 0
foreach members $chains_after {
  puts $listing "chain $index [expr {$index < $scan_core_chains ? "clk_core" : "clk_cfg"}] [llength $members]"
  foreach inst $members { puts $listing "  [$inst getName]" }
  incr index
}
close $listing

puts [join $timing_after \n]
write_db $result_dir/6_clone.odb
