# Macro clock leaves and timing repair, after the tree is built

set block [ord::get_db_block]

# Put the scan chains in order by clock leaf
source [file dirname [info script]]/scan_reorder.tcl

# Give each macro clock pin a leaf of its own
# The tree builder hangs the macros on register leaves with long wires, so
# their clock pins see over 100 ps of slew and arrive late. A copy of the
# leaf cell beside each pin, driven from the leaf's own parent, puts the
# macro at the depth and latency of the registers around it.
set leaf_count 0
set halfway_count 0
set leaf_parents {}
set emptied {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]] && ![string match {INV*} [[$driver getMaster] getName]]} {
      error "macro leaves: [$inst getName]/[[$iterm getMTerm] getName] has no tree cell as driver"
    }
    set parent [[$driver findITerm A] getNet]
    set name "clock_macro_leaf_$leaf_count"
    set leaf [odb::dbInst_create $block [$driver getMaster] $name]
    set leaf_net [odb::dbNet_create $block ${name}_clock]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $parent
    [$leaf findITerm Y] connect $leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
    if {[llength [$net getITerms]] == 1} {
      lappend emptied $driver
    }

    # Beside the pin, unless the parent's driver is far: then halfway, so
    # that neither wire is long enough to slow the edge past the limit.
    set box [$iterm getBBox]
    set x [expr {[$box xMin] - 2 * [$block getDbUnitsPerMicron]}]
    set y [$box yMin]
    set parent_driver ""
    foreach other [$parent getITerms] {
      if {[$other isOutputSignal]} { set parent_driver [$other getInst] }
    }
    if {$parent_driver ne ""} {
      lappend leaf_parents $parent_driver
      lassign [$parent_driver getLocation] parent_x parent_y
      if {abs($parent_x - $x) + abs($parent_y - $y) > 30 * [$block getDbUnitsPerMicron]} {
        set x [expr {($parent_x + $x) / 2}]
        set y [expr {($parent_y + $y) / 2}]
        incr halfway_count
      }
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr leaf_count
  }
}
puts "macro leaves: $leaf_count macro clock pins on leaves of their own, $halfway_count placed halfway to a far parent"

# Remove the tree cells that drove only a macro clock pin, which now hang
# on their parents as loads of no use.
foreach driver [lsort -unique $emptied] {
  set net [[$driver findITerm Y] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "macro leaves: [llength [lsort -unique $emptied]] tree cells left without loads removed"

# Strengthen the parents that took new leaves
# A copy doubles a parent's load where several macros share it: a BUFx6f
# with five leaves and five copies gave 79 ps at the slow corner at their
# inputs, over the 60 ps clock-path limit.
set strong_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set strengthened 0
foreach parent_driver [lsort -unique $leaf_parents] {
  if {[[$parent_driver getMaster] getName] ne [$strong_master getName]
      && [string match BUF* [[$parent_driver getMaster] getName]]} {
    $parent_driver swapMaster $strong_master
    incr strengthened
  }
}
puts "macro leaves: $strengthened parent buffers strengthened"
detailed_placement

# Read the constraints again with the tree in place
# Port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup

# Repair setup and hold against the built tree
source [file dirname [info script]]/hold_cells.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
