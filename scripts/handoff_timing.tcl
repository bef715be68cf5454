# Port slacks of the block or of its timing model

set out_file $::env(OUT_FILE)

# read the routed netlist and parasitics, or the model in its wrapper
if {[info exists ::env(MODEL)]} {
  set corner $::env(CORNER)
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design bpp_wrapper
  puts "hand-off timing: model $::env(MODEL) in $::env(WRAPPER)"
} else {
  source [file join [file dirname [info script]] .. flow handoff_load.tcl]
}

# Read the constraints as for a built tree.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# write the worst slacks and each port's own
set channel [open $out_file w]
puts $channel "worst\tsetup\t[format %.3f [worst_slack -max]]"
puts $channel "worst\thold\t[format %.3f [worst_slack -min]]"
set count 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  if {[get_property $port direction] ni {input output}} continue
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $channel "port\t$name\t[get_property $port direction]\t$setup\t$hold"
  incr count
}
close $channel
puts "hand-off timing: worst setup [format %.3f [worst_slack -max]] ps, hold [format %.3f [worst_slack -min]] ps, $count ports, written to $out_file"
