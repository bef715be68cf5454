# Parasitics of the routed layout

set platform $::env(PLATFORM_DIR)

# A library sets the units that the platform's wire values are given in.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz

# read the technology, the cells, the macros and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

# Give the cuts the platform's resistance, which the technology LEF lacks.
source $platform/setRC.tcl
set cut_resistance [[[ord::get_db_tech] findLayer V1] getResistance]
if {$cut_resistance <= 0} {
  error "hand-off: the cuts have no resistance after setRC.tcl"
}
puts "hand-off: V1 has $cut_resistance ohm a cut"

# Extract with the platform's rules. ASAP7 has one set of rules for all
# corners, so one extraction serves SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "hand-off: parasitics of $::env(DEF_FILE) written to $::env(SPEF_FILE)"
