# Routed netlist and parasitics at one corner

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "hand-off: corner must be SS, TT or FF, not $corner"
}
set platform $::env(PLATFORM_DIR)
if {[info commands suppress_message] ne ""} {
  source $platform/liberty_suppressions.tcl
}

# read the corner's cell libraries, LVT first
set library_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set folder $library_dir
    if {$family eq "SEQ" && [info exists ::env(SEQ_LIBRARY_DIR)]} {
      set folder $::env(SEQ_LIBRARY_DIR)
    }
    set library [glob -nocomplain $folder/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $library] != 1} {
      error "hand-off: no single library for $family $vt $corner in $folder"
    }
    read_liberty $library
  }
}

# The macro views are typical only, so every corner reads the same ones.
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

# The port budgets leave the macros out of the clock's mean arrival, which
# they can only tell from the physical views. Read those where asked.
if {[info exists ::env(READ_LEF)] && $::env(READ_LEF)} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
}

# read the netlist and its parasitics
read_verilog $::env(NETLIST)
link_design bpp
read_spef $::env(SPEF_FILE)
puts "hand-off: $::env(NETLIST) at $corner with $::env(SPEF_FILE)"
