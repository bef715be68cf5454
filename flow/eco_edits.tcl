# Functional ECO on a routed layout

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Time setup at the slow corner while the new cones are buffered; hold is
# repaired afterwards on the routed wires at the fast corner.
define_corners slow
foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(START_ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set ::touched {}
set ::added {}
set ::removed {}
set start_insts [llength [$block getInsts]]

# Remove fillers and decaps, so that new cells find room; the rows are
# filled again once the new cells are placed.
set fill_cells {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}
set fillers 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fillers and decaps removed"
set ::start_names [dict create]
foreach inst [$block getInsts] {
  dict set ::start_names [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Scan enable tree: every net that carries scan_en itself, through buffers
# and pairs of inverters, with the places of the scan flops on it
proc scan_enable_nets {} {
  set block [ord::get_db_block]
  set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
  set sinks {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set flip [expr {[string match INV* $master] ? 1 - $inverted : $inverted}]
        lappend queue [list [[$inst findITerm Y] getNet] $flip]
      } elseif {!$inverted && [[$iterm getMTerm] getName] eq "SE"} {
        lappend sinks [list {*}[$inst getLocation] $net]
      }
    }
  }
  return $sinks
}

# Grid of scan flops by 10 um bins, for the nearest scan_en net to a point
set ::bin [expr {10 * [$block getDbUnitsPerMicron]}]
proc index_sinks {sinks} {
  set ::sink_grid [dict create]
  foreach sink $sinks {
    lassign $sink x y net
    dict lappend ::sink_grid "[expr {$x / $::bin}] [expr {$y / $::bin}]" $sink
  }
}

proc nearest_scan_enable {x y} {
  set column [expr {$x / $::bin}]
  set row [expr {$y / $::bin}]
  for {set reach 0} {$reach < 40} {incr reach} {
    set best ""
    set best_distance 0
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
      for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
        if {![dict exists $::sink_grid "$i $j"]} continue
        foreach sink [dict get $::sink_grid "$i $j"] {
          lassign $sink sx sy net
          set distance [expr {abs($sx - $x) + abs($sy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  utl::error FLW 910 "no scan_en net near $x $y"
}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

index_sinks [scan_enable_nets]

# Test enables (ECO 1 only, ECO_TEST_ENABLES = 1): every clock gate but the
# divider and tap_clk gates takes scan_en, from the scan_en net of its
# nearest scan flop.
if {![info exists ::env(ECO_TEST_ENABLES)] || $::env(ECO_TEST_ENABLES)} {
  set moved_enables 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_clocks.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    move_pin [$inst findITerm SE] [nearest_scan_enable $x $y]
    incr moved_enables
  }
  puts "eco: $moved_enables clock gates take their test enable from scan_en"
}

# Changed cones, from the two syntheses
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 911 "eco: no instance $name"
  }
  return $inst
}

set ::net_prefix [expr {[info exists ::env(ECO_NET_PREFIX)] ? $::env(ECO_NET_PREFIX) : "eco1_"}]
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 912 "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $::net_prefix[string map {/ _ . _} [$inst getName]]_$pin]
    $iterm connect $net
  }
  return $net
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    new {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $reference 1]]
      }
      return $net
    }
    cell -
    added {
      return [pin_net [find_inst [lindex $reference 1]] [lindex $reference 2]]
    }
    port {
      # Take an input port after its input buffer, which may be a delay
      # cell that hold repair put there.
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        utl::error FLW 913 "eco: port [lindex $reference 1] has no single input buffer"
      }
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  }
  utl::error FLW 914 "eco: unknown reference $reference"
}

# A register that the patch adds is a scan flop, clocked from the leaf net
# of a register on the same clock and placed beside it.
proc eco_add_register {name master buddy} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    utl::error FLW 915 "eco: no scan flop for $master"
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  set other [find_inst $buddy]
  $inst setLocation {*}[$other getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect [[$other findITerm CLK] getNet]
  touch [[$other findITerm CLK] getNet]
  lappend ::added $inst
}

proc eco_add_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lappend ::added $inst
}

proc eco_connect {name pin reference} {
  set net [reference_net $reference]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

proc eco_reconnect {name pin reference} {
  move_pin [[find_inst $name] findITerm $pin] [reference_net $reference]
}

proc eco_connect_added {name pin reference} {
  eco_connect $name $pin $reference
}

source $::env(EDITS_FILE)

# Place each new cell at the middle of the placed cells it connects to,
# first those beside old cells, then those beside new cells placed so far.
proc place_beside {inst {max_pins 0}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$max_pins > 0 && [llength [$net getITerms]] > $max_pins} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq "" && $max_pins > 0} {
    return [place_beside $inst 0]
  }
  if {$xs eq ""} {
    return 0
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

proc place_new_cells {waiting max_pins} {
  while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
      if {![place_beside $inst $max_pins]} {
        lappend still $inst
      }
    }
    if {[llength $still] == [llength $waiting]} {
      utl::error FLW 916 "eco: [llength $still] new cells connect to no placed cell"
    }
    set waiting $still
  }
}

set waiting {}
foreach inst $::added {
  if {![$inst isPlaced]} {
    lappend waiting $inst
  }
}
place_new_cells $waiting 0

# Tree taps (ECO_TREE_TAPS = 1). A new cell that reads a register output
# which drives a buffer tree takes the signal from a net of that tree of the
# same polarity instead of the register's own net, whose load would slow the
# whole tree (the core reset's root, in ECO 2). Of the tree's nets with
# enough setup slack the nearest is taken, and the new cells are placed
# again beside their other loads.
proc tree_nets {root} {
  set queue [list [list $root 0]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $::added $inst] >= 0} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set flip [expr {[string match INV* $master] ? 1 - $inverted : $inverted}]
        lappend queue [list [[$inst findITerm Y] getNet] $flip]
      }
    }
  }
  set same {}
  foreach entry [lrange $queue 1 end] {
    lassign $entry net inverted
    if {!$inverted} {
      lappend same $net
    }
  }
  return $same
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

if {[info exists ::env(ECO_TREE_TAPS)] && $::env(ECO_TREE_TAPS)} {
  estimate_parasitics -placement
  set tap_slack [expr {[info exists ::env(ECO_TAP_SLACK)] ? $::env(ECO_TAP_SLACK) : 150}]
  set retaken {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} continue
      set candidates [tree_nets $net]
      if {$candidates eq ""} continue
      lassign [$inst getLocation] x y
      set best ""
      set best_distance 0
      set fallback ""
      set fallback_slack 0
      foreach candidate $candidates {
        set source [driver_of $candidate]
        set pin [get_pins -quiet [[$source getInst] getName]/[[$source getMTerm] getName]]
        set slack [get_property $pin slack_max]
        lassign [[$source getInst] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$slack >= $tap_slack && ($best eq "" || $distance < $best_distance)} {
          set best $candidate
          set best_distance $distance
        }
        if {$fallback eq "" || $slack > $fallback_slack} {
          set fallback $candidate
          set fallback_slack $slack
        }
      }
      if {$best eq ""} {
        set best $fallback
      }
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] takes [$net getName] from tree net [$best getName]"
      move_pin $iterm $best
      lappend retaken $inst
    }
  }
  set waiting {}
  foreach inst $::added {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus UNPLACED
      lappend waiting $inst
    }
  }
  place_new_cells $waiting 16
}

# Sweep the old cones: remove logic whose outputs no longer drive anything,
# from the nets that the edits left, until none is left.
proc sweep {} {
  set block [ord::get_db_block]
  set queue {}
  foreach net $::touched {
    lappend queue [$net getName]
  }
  while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fake|TAP)} $master]} continue
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set other [$iterm getNet]
        if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
          set live 1
        }
      }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend ::removed "[$driver getName] $master"
    set index [lsearch -exact $::added $driver]
    if {$index >= 0} {
      set ::added [lreplace $::added $index $index]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set ::touched [lsearch -all -inline -not -exact $::touched $net]
    lappend queue {*}$inputs
  }
}
sweep
puts "eco: [llength $::added] cells added, [llength $::removed] cells removed"
foreach line $::removed {
  puts "eco: removed $line"
}

# Stitch the added registers into the scan chains listed in ECO_SCAN_CHAIN,
# one to each chain in turn, after the chain's flop that lies nearest to it,
# and write the ECO's chain list.
proc read_chains {path} {
  set chains {}
  set file [open $path]
  set current ""
  while {[gets $file line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> number clock length]} {
      set current $number
      dict set chains $number clock $clock
      dict set chains $number flops {}
    } elseif {[string trim $line] ne ""} {
      dict with chains $current { lappend flops [string trim $line] }
    }
  }
  close $file
  return $chains
}

set chains [read_chains $::env(START_SCAN_CHAINS)]
set chain_list $::env(ECO_SCAN_CHAIN)
set chain_index 0
foreach inst $::added {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set chain [lindex $chain_list [expr {$chain_index % [llength $chain_list]}]]
  incr chain_index
  lassign [$inst getLocation] x y
  set flops [dict get $chains $chain flops]
  set best -1
  set best_distance 0
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    lassign [[find_inst [lindex $flops $position]] getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  set before [find_inst [lindex $flops $best]]
  set after [find_inst [lindex $flops [expr {$best + 1}]]]
  set link [[$before findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  move_pin [$after findITerm SI] [pin_net $inst QN]
  touch $link
  set se_net [nearest_scan_enable $x $y]
  [$inst findITerm SE] connect $se_net
  touch $se_net
  dict set chains $chain flops [linsert $flops [expr {$best + 1}] [$inst getName]]
  puts "eco: [$inst getName] stitched into chain $chain between [$before getName] and [$after getName]"
}
set file [open $::env(ECO_SCAN_CHAINS) w]
dict for {number chain_data} $chains {
  set flops [dict get $chain_data flops]
  puts $file "chain $number [dict get $chain_data clock] [llength $flops]"
  foreach flop $flops {
    puts $file "  $flop"
  }
}
close $file

# Legalize the new cells; cells placed before stay where they are.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
    lappend placed $inst
  }
}
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Buffer and size only on the nets that the ECO touched: every other net is
# held by dont_touch for the repair. Setup is left to the routed timing,
# because placement estimates on this routed layout show misses (the reset
# synchronizer's recovery, -7.6 ps) that the extracted wires do not have.
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $::touched $net] >= 0} continue
  if {[$net isSpecial]} continue
  lappend held [$net getName]
}
set touched_names {}
foreach net $::touched {
  lappend touched_names [$net getName]
}
set_dont_touch [get_nets $held]
set before [llength [$block getInsts]]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_design -verbose
unset_dont_touch [get_nets $held]
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added by repair on the touched nets"
set remaining [dict create]
set ::added {}
foreach inst [$block getInsts] {
  dict set remaining [$inst getName] 1
  if {![dict exists $::start_names [$inst getName]]} {
    lappend ::added $inst
  }
}
foreach name [dict keys $existing] {
  if {![dict exists $remaining $name] && [dict exists $::start_names $name]} {
    lappend ::removed "$name [dict get $::start_names $name] (by repair)"
  }
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
    lappend placed $inst
  }
}
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again, with the nets of every new cell
set ::touched {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    touch $net
  }
}
foreach inst $::added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}
foreach net $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
global_connect

# Report what changed
set file [open $::env(ECO_CHANGES) w]
foreach inst $::added {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $::removed {
  puts $file "removed $line"
}
foreach net $::touched {
  puts $file "net [$net getName]"
}
close $file
puts "eco: [llength $::added] cells added, [llength $::removed] removed, [llength $::touched] nets rerouted"
puts "eco: cells before [expr {$start_insts - $fillers}], after [llength [$block getInsts]] with fillers"
estimate_parasitics -global_routing
report_worst_slack -max -digits 2

write_db $::env(ECO_ODB_FILE)
