# Clock tree plan, before the tree is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the middle band between the macro rows
set core [$block getCoreArea]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $core_mid_y} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set trunk_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_y [expr {($south_top + $north_bottom) / 2}]
puts "clock plan: trunk end at ([expr {$trunk_x / double($dbu)}], [expr {$trunk_y / double($dbu)}]) um"

# Read the constraints as they stand, with their clock slew limit
read_sdc $::env(FLOW_SDC_FILE)

# Place the divider gates at the trunk end
set core_net [[$block findBTerm core_clk] getNet]
set dividers {}
foreach pattern {u_clocks.u_half_gate.* u_clocks.u_quarter_gate.* u_clocks.u_tap_gate.*} {
  set found {}
  foreach iterm [$core_net getITerms] {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "clock plan: [llength $found] cells match $pattern on core_clk"
  }
  lappend dividers [lindex $found 0]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {$trunk_x - 4 * $site_width * 4}]
foreach gate $dividers {
  $gate setLocation $x $trunk_y
  $gate setPlacementStatus PLACED
  set x [expr {$x + 8 * $site_width}]
}

# Drive the forwarded clock to its port in stages
# The tap gate sits at the trunk end, half the die away from the tap_clk
# port. One wire across that distance gave 94 ps of slew at the slow corner
# at the port buffer's input, so repeaters split it into pieces of at most
# 40 um.
set tap_net [[[lindex $dividers 2] findITerm GCLK] getNet]
set port_load ""
foreach iterm [$tap_net getITerms] {
  if {[$iterm isInputSignal]} { set port_load $iterm }
}
if {$port_load eq "" || [llength [$tap_net getITerms]] != 2} {
  error "clock plan: the tap gate should drive one port buffer alone"
}

# The port buffer goes beside the port, so that its own wire stays short.
set port_box [[lindex [[$block findBTerm tap_clk] getBPins] 0] getBBox]
set port_buffer [$port_load getInst]
set core_box [$block getCoreArea]
set to_x [expr {[$core_box xMax] - 4 * $dbu}]
set to_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
$port_buffer setLocation $to_x $to_y
$port_buffer setPlacementStatus PLACED
lassign [[lindex $dividers 2] getLocation] from_x from_y
set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set stages [expr {int(ceil($length / (40.0 * $dbu)))}]
set repeater_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set driver_net $tap_net
for {set stage 1} {$stage < $stages} {incr stage} {
  set repeater [odb::dbInst_create $block $repeater_master clock_tap_repeater_$stage]
  set next_net [odb::dbNet_create $block clock_tap_stage_$stage]
  $next_net setSigType CLOCK
  [$repeater findITerm A] connect $driver_net
  [$repeater findITerm Y] connect $next_net
  set x [expr {$from_x + ($to_x - $from_x) * $stage / $stages}]
  set y [expr {$from_y + ($to_y - $from_y) * $stage / $stages}]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set_dont_touch [get_cells clock_tap_repeater_$stage]
  set driver_net $next_net
}
$port_load disconnect
$port_load connect $driver_net

# Size the port buffer for the neighbour's 10 fF, which a BUFx3 drove with
# 102 ps of slew at the slow corner.
$port_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set_dont_touch [get_cells [$port_buffer getName]]
puts "clock plan: tap_clk driven to its port in $stages stages over [expr {$length / double($dbu)}] um"

# Add the matching stage for the core branches
# A buffer beside the divider gates drives every other core sink, so that
# core and the divided clocks leave the trunk at the same depth.
set match_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set match [odb::dbInst_create $block $match_master clock_core_match]
set match_net [odb::dbNet_create $block clock_core_matched]
$match_net setSigType CLOCK
foreach iterm [$core_net getITerms] {
  if {[$iterm getInst] in $dividers} continue
  $iterm disconnect
  $iterm connect $match_net
}
[$match findITerm A] connect $core_net
[$match findITerm Y] connect $match_net
$match setLocation $x $trunk_y
$match setPlacementStatus PLACED
set_dont_touch [get_cells clock_core_match]

# Model clock wires on M5
set_wire_rc -clock -layer M5
