source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings.tcl

read_db $result_dir/5_global_place.odb

# HOLD STRIPS
# The legalizer takes every placement blockage that is not soft as a hard
# one, whatever its density. It emptied the hold strips in front of the
# SRAM pins, so the capture registers left their pins, and at four lanes it
# moved 134 of bank 3's tie cells across the tap store, up to 250 um from
# their pins, where their nets overflowed global routing. The strips have
# served global placement, so they turn soft here and keep their density
# for the floorplan check.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

# SPARE CELLS
source [file dirname [info script]]/spare_cells.tcl

read_constraints
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
detailed_placement

# SETUP REPAIR
# Hold waits for the clock tree, where it is repaired at both corners. The
# margin keeps the solver's heavy stages off zero, so that wires added by the
# tree and routing do not pull them away from the lighter ones.
estimate_parasitics -placement
repair_timing -setup -setup_margin $placement_setup_margin -verbose

# BUFFER CHAINS
# Setup repair can string single-load buffers one after another on a side
# path, 25 in a row on one net of the register-keeping netlist, and routing
# then makes that path critical. Every run of three or more is removed, and
# sizing alone repairs what they had covered.
proc chained_buffers {min_length} {
  set next_of {}
  set has_previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} { continue }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next_of [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set chained {}
  dict for {name next} $next_of {
    if {[dict exists $has_previous $name]} { continue }
    set chain [list $name]
    while {[dict exists $next_of [lindex $chain end]]} {
      lappend chain [dict get $next_of [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} { lappend chained {*}$chain }
  }
  return $chained
}

set chained [chained_buffers 3]
puts "buffer chains: [llength $chained] buffers in runs of 3 or more"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $placement_setup_margin -skip_buffering -verbose
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $result_dir/6_detail_place.odb
