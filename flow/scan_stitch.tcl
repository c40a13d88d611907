set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flip-flop belongs to the clock port that its clock pin traces back to,
# through clock gates, buffers and inverters.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk_core clk_cfg}} {
    error "scan flip-flop [$inst getName] is clocked from '$port'"
  }
  dict set flops $inst $port
}

# SUCCESSORS
# A flip-flop whose output feeds nothing but the data input of one other
# flip-flop is kept directly in front of it, so that the stages of a
# synchronizer stay together and no chain ends on a first stage.
set follower {}
set leader {}
dict for {inst port} $flops {
  set sinks {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] != 1} continue
  set sink [lindex $sinks 0]
  set next [$sink getInst]
  if {[[$sink getMTerm] getName] ne "D" || ![dict exists $flops $next]} continue
  if {[dict get $flops $next] ne $port || $next eq $inst} continue
  dict set follower $inst $next
  dict set leader $next $inst
}

# A group is a run of flip-flops joined by successors, placed where its
# first member stands. A closed loop of successors is opened at any member.
set groups {clk_core {} clk_cfg {}}
set grouped {}
dict for {inst port} $flops {
  if {[dict exists $grouped $inst]} continue
  set first $inst
  set seen [dict create $first 1]
  while {[dict exists $leader $first] && ![dict exists $seen [dict get $leader $first]]} {
    set first [dict get $leader $first]
    dict set seen $first 1
  }
  set members [list $first]
  dict set grouped $first 1
  set current $first
  while {[dict exists $follower $current] && ![dict exists $grouped [dict get $follower $current]]} {
    set current [dict get $follower $current]
    lappend members $current
    dict set grouped $current 1
  }
  lassign [$first getLocation] x y
  dict lappend groups $port [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
}

# ORDER
# The clk_core groups are cut into seven vertical slices of equal flip-flop
# count, and the clk_cfg groups form the last chain. A chain runs down the
# west half of its slice and back up the east half, row band by row band, so
# that it starts and ends near the north edge, where its scan ports are.
proc serpentine {groups downward} {
  set band 15.12
  set keyed {}
  foreach group $groups {
    lassign $group x y
    set row [expr {int(floor($y / $band))}]
    if {$downward} { set row [expr {-$row}] }
    lappend keyed [list $row [expr {($row % 2 == 0) ? $x : -$x}] $group]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc group_size {groups} {
  set size 0
  foreach group $groups { incr size [llength [lindex $group 2]] }
  return $size
}

proc route_slice {groups} {
  set sorted [lsort -real -index 0 $groups]
  set half [expr {[group_size $sorted] / 2}]
  set west {}
  set east {}
  set count 0
  foreach group $sorted {
    if {$count < $half} { lappend west $group } else { lappend east $group }
    incr count [llength [lindex $group 2]]
  }
  set members {}
  foreach group [concat [serpentine $west 1] [serpentine $east 0]] {
    lappend members {*}[lindex $group 2]
  }
  return $members
}

set chains {}
set core_groups [lsort -real -index 0 [dict get $groups clk_core]]
set total [group_size $core_groups]
set slice {}
set filled 0
set index 0
foreach group $core_groups {
  lappend slice $group
  incr filled [llength [lindex $group 2]]
  if {$index < $scan_core_chains - 1 && $filled >= round(($index + 1) * $total / double($scan_core_chains))} {
    lappend chains [route_slice $slice]
    set slice {}
    incr index
  }
}
lappend chains [route_slice $slice]
lappend chains [route_slice [dict get $groups clk_cfg]]
if {[llength $chains] != $scan_chains} {
  error "built [llength $chains] scan chains instead of $scan_chains"
}

# STITCH
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

# A chain ends on a flip-flop that the functional reset clears, so that
# scan_out is known after a reset in functional mode.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# A flip-flop whose output feeds exactly one data pin may be the first stage
# of a synchronizer, so it never ends a chain either.
proc single_data_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads [[$iterm getMTerm] getName] }
  }
  return [expr {[llength $loads] == 1 && [lindex $loads 0] eq "D"}]
}

# Neither does a synchronizer stage, a register named stage<k>, nor the
# flip-flop after a first stage. The solver's pipeline registers, named
# stage<k>_*, may end a chain.
proc end_position {members} {
  for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
    set candidate [lindex $members $position]
    set before [expr {$position > 0 ? [[lindex $members [expr {$position - 1}]] getName] : ""}]
    if {[has_reset $candidate] && ![single_data_load $candidate]
        && ![regexp {\.stage\d+\$} [$candidate getName]] && ![regexp {\.stage1\$} $before]} {
      return $position
    }
  }
  return -1
}

# A slice of arrays without reset can hold no such flip-flop. Its chain then
# takes the one nearest to its last flip-flop from another chain of the same
# clock.
for {set index 0} {$index < [llength $chains]} {incr index} {
  set members [lindex $chains $index]
  if {[end_position $members] >= 0} continue
  set domain [expr {$index < $scan_core_chains ? [list 0 [expr {$scan_core_chains - 1}]] : [list $index $index]}]
  lassign [[lindex $members end] getLocation] x y
  set best ""
  for {set other [lindex $domain 0]} {$other <= [lindex $domain 1]} {incr other} {
    if {$other == $index} continue
    set others [lindex $chains $other]
    set own_end [end_position $others]
    for {set position 0} {$position < [llength $others]} {incr position} {
      set candidate [lindex $others $position]
      if {$position == $own_end || ![has_reset $candidate] || [single_data_load $candidate]
          || [regexp {\.stage\d+\$} [$candidate getName]]} continue
      lassign [$candidate getLocation] candidate_x candidate_y
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other $position] }
    }
  }
  if {$best eq ""} { error "scan chain $index has no flip-flop with a reset and no other chain can spare one" }
  lassign $best -> other position
  set moved [lindex $chains $other $position]
  lset chains $other [lreplace [lindex $chains $other] $position $position]
  lset chains $index [concat $members [list $moved]]
  puts "scan chain $index takes [$moved getName] from chain $other as its last flip-flop"
}

set ordered {}
foreach members $chains {
  set position [end_position $members]
  if {$position < 0} { error "a scan chain has no flip-flop with a reset" }
  set last [lindex $members $position]
  lappend ordered [concat [lreplace $members $position $position] [list $last]]
}
set chains $ordered

set report [open $report_dir/scan_chains.txt w]
set listing [open $result_dir/scan_chains.txt w]
set index 0
foreach members $chains {
  set scan_in [port_net $block "scan_in\[$index\]"]
  set scan_out [port_net $block "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $members {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan_out is tied low until here. The tie cell goes when nothing else
  # uses it.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  # A shared tie net keeps its other loads and must give up the port's name,
  # or the written netlist drives scan_out from two places. Tied outputs such
  # as unused read data bits count as its loads too.
  if {$old ne "NULL"} {
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    } else {
      $old rename "scan_tie_$index"
    }
  }

  set port [dict get $flops [lindex $members 0]]
  puts $report [format "chain %d  %-8s %5d flip-flops  first %s  last %s" $index $port [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $listing "chain $index $port [llength $members]"
  foreach inst $members { puts $listing "  [$inst getName]" }
  incr index
}
close $report
close $listing
