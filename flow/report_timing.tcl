# Placed timing at the slow corner

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# load the slow corner alone, so that no clock mixes corners
define_corners slow
foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)

# time the built tree where there is one
if {[info exists ::env(CLOCK_TREE)]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst setup slack of each clock
foreach clock {core half quarter hclk tap_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts [format "setup slack %-8s %8.1f ps" $clock [get_property [lindex $paths 0] slack]]
  }
}
report_tns
report_worst_slack -min

# the worst paths of the core clock
report_checks -path_group core -group_path_count 20 -format end
report_checks -path_group core -fields {fanout cap slew}
