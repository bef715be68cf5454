# Timing model of one mode and corner

source [file join [file dirname [info script]] handoff_load.tcl]
set mode $::env(MODE)

# The model must see no port driver, because a driver on a clock port would
# be counted into every arc of the model. Stop at any that the filtered
# constraints still set.
rename set_driving_cell {}
proc set_driving_cell {args} {
  error "hand-off: the constraints for the model still set a driving cell: $args"
}

# read the filtered constraints as for a built tree
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "hand-off: worst setup [format %.3f [worst_slack -max]] ps, hold [format %.3f [worst_slack -min]] ps without port drivers"

# write the model
write_timing_model -library_name bpp_${mode}_$corner -cell_name bpp $::env(OUT_FILE)
puts "hand-off: model of $mode at $corner written to $::env(OUT_FILE)"
