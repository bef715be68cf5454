# Synthesis of bpp with gatesyn
#
# gatesyn tools/synth.tcl NETLIST REPORTS SDC SOURCES..

lassign $argv netlist reports sdc
set sources [lrange $argv 3 end]
file mkdir $reports [file dirname $netlist]

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set threads 8
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads

# read the slow corner, LVT first so that flops and clock cells come from it
foreach vt {L SL R} {
  set tag [dict get {L LVT SL SLVT R RVT} $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib*]
  }
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The SRAM views are in ns, so they come last.
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty {*}$libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library {*}$lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef

# Keep flops on LVT, and keep out DFFHQx4, which has no scan twin.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep every register of the RTL and its polarity, so that the sign-off
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the clock of enabled register banks of four bits or more, below the
# RTL's own unit gates. The layout ties their test enable to test_mode.
set_clock_gating -min_bits 4

# read the design and the flow's constraints
read_rtl -top bpp -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Derate late paths 5% beyond the layout's derate, to leave room for the
# wires and repairs of placement.
set_timing_derate -late 1.10

# synthesize at the given clock
synthesize -effort high -stages [file dirname $netlist]/stages

# reports
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 50 -group_path_count 10 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv

# netlist
write_netlist -flat $netlist
report_results
