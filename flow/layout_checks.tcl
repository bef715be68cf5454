# Checks of the routed layout at one corner

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Load one corner alone, as sign-off times it.
set corner $::env(CORNER)
set flavour [dict get {slow SS fast FF} $corner]
define_corners $corner
# Read the library versions that the flow and the hand-off read. The
# platform holds a second version of the RVT SIMPLE library at FF
# (250407); a glob read it after the flow's and took its delays.
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set library [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${flavour}_nldm_${date}.lib*]
    if {[llength $library] != 1} {
      error "layout checks: no single library for $family ${vt}VT $flavour"
    }
    read_liberty $library
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Read the constraints between markers, so that any warning on a name
# that matches nothing can be counted
set ::clock_tree_built 1
puts "CONSTRAINTS BEGIN"
read_sdc $::env(SDC_FILE)
puts "CONSTRAINTS END"
set_propagated_clock [all_clocks]

# Read the extracted parasitics
read_spef $::env(SPEF_FILE)

# List unconstrained endpoints between markers
puts "ENDPOINTS BEGIN"
check_setup -unconstrained_endpoints -verbose
puts "ENDPOINTS END"

# List the ports without an input or output delay
puts "PORT DELAYS BEGIN"
check_setup -no_input_delay -no_output_delay -verbose
puts "PORT DELAYS END"

# List the ports that carry a clock definition. A forwarded clock has no
# output delay, so the check leaves these ports out of the two lists above.
puts "CLOCK PORTS BEGIN"
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]]} {
      puts $name
    }
  }
}
puts "CLOCK PORTS END"

# Check macros: fixed, on the core, clear of each other
set core [$block getCoreArea]
set bad_macros 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]
      || [$inst getOrient] ni {R0 MY MX R180}} {
    puts "illegal macro: [$inst getName] [$inst getPlacementStatus] [$inst getOrient]"
    incr bad_macros
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "illegal macro: [$inst getName] overlaps [$other getName]"
      incr bad_macros
    }
  }
  lappend macros $inst
}
puts "CHECK macros [llength $macros]"
puts "CHECK illegal_macros $bad_macros"

# Count supply pins on no supply net
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose_supplies
      if {$loose_supplies <= 20} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "CHECK unconnected_supplies $loose_supplies"

# Count signal nets with pins to join and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "unrouted net: [$net getName]"
    }
  }
}
puts "CHECK unrouted_nets $unrouted"

# Report the worst slack of each kind
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
