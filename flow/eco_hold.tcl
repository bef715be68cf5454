# Hold repair on the routed layout

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Load the fast corner alone, as sign-off times hold there.
define_corners fast
foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_FF_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source [file dirname [info script]]/hold_cells.tcl

# The flow's constraints leave scan_en and test_mode free, so the shift
# paths are timed beside the functional ones.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Limit data slew to the FF share of the kit's 320 ps. This session times FF
# alone, and a delay cell's output slew at SS is about 2.4 times that at FF
# (route-13: HB1xp67 into an SRAM data pin, 160 ps at FF, 379 ps at SS).
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]

# Time the routed wires as sign-off does: write the DEF, and extract it in a
# session of its own in OpenROAD (EXTRACTOR) with the platform's LEFs and
# rules. The router's own extraction of route-12 gave the median net 17%
# more capacitance, and the worst hold at a macro input 7.2 ps against
# sign-off's 4.2 ps; OpenROAD's gives sign-off's parasitics.
set ::eco_dir [file dirname [file normalize [info script]]]
proc extract_routed {name} {
  set def $::env(REPORTS_DIR)/5_4_eco_$name.def
  set spef $::env(REPORTS_DIR)/5_4_eco_$name.spef
  write_def $def
  set script [file join $::eco_dir handoff_extract.tcl]
  exec env DEF_FILE=$def SPEF_FILE=$spef PLATFORM_DIR=$::env(PLATFORM_DIR) \
    {*}$::env(EXTRACTOR) $script > $::env(REPORTS_DIR)/5_4_eco_$name.extract.log 2>@1
  file delete $def
  read_spef $spef
  puts "eco: parasitics of the $name layout read from $spef"
}
extract_routed before
puts "eco: before repair"
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 2

# Repair hold to the margin that sign-off must keep, plus the difference
# seen between this extraction and sign-off's. Placing and routing the new
# cells can take back a few ps at a macro pin, so the repair runs again on
# the rerouted wires, up to three rounds, until the margin less 1 ps holds.
set margin $::env(ECO_HOLD_MARGIN)
set repair_options {}
if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
  set repair_options $::env(HOLD_REPAIR_OPTIONS)
}
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}

# A delay cell's new net is routed and extracted only after the round that
# added it, and the repair does not keep to the slew limit on it. Buffer
# each delay cell that breaks the limit on the routed wires, so that it
# drives only the buffer, and keep the delay.
proc slow_delay_cells {} {
  with_output_to_variable report { report_check_types -max_slew -violators -digits 1 }
  set cells {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/Y\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

proc buffer_slow_delay_cells {} {
  set buffered 0
  foreach inst [slow_delay_cells] {
    set net [[$inst findITerm Y] getNet]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets [$net getName]] \
      -buffer_name slew_[$inst getName]
    incr buffered
  }
  return $buffered
}

for {set round 1} {$round <= 3} {incr round} {
  # Take out fillers and decaps, so that new cells find room.
  set removed 0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: round $round, $removed fillers and decaps removed"
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }

  set buffered [buffer_slow_delay_cells]
  puts "eco: round $round, $buffered delay cells over the slew limit buffered"
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $margin {*}$repair_options -verbose
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "eco: round $round, $added cells added for hold at a margin of $margin ps"

  # Place the new cells; cells placed before stay where they are.
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the changed nets again, then fill the rows
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $fill_cells
  global_connect

  # Time the result again
  extract_routed after
  set worst_path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  set worst [get_property $worst_path slack]
  puts "eco: round $round, worst hold slack [format %.2f $worst] ps"
  set slow [llength [slow_delay_cells]]
  puts "eco: round $round, $slow delay cells over the slew limit"
  if {($added == 0 || $worst >= $margin - 1) && $slow == 0} {
    break
  }
}

puts "eco: after repair"
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 2
report_worst_slack -max -digits 2
report_check_types -max_slew -violators -digits 1

write_db $::env(ECO_ODB_FILE)
