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

# Time the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS_DIR)/5_4_eco_before.spef
read_spef $::env(REPORTS_DIR)/5_4_eco_before.spef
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
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORTS_DIR)/5_4_eco_after.spef
  read_spef $::env(REPORTS_DIR)/5_4_eco_after.spef
  set worst_path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  set worst [get_property $worst_path slack]
  puts "eco: round $round, worst hold slack [format %.2f $worst] ps"
  if {$added == 0 || $worst >= $margin - 1} {
    break
  }
}

puts "eco: after repair"
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 2
report_worst_slack -max -digits 2

write_db $::env(ECO_ODB_FILE)
