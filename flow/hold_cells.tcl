# Delay cells for hold repair

# Free the kit's delay cells, which the platform bars with every cell whose
# name holds xp. An HB4xp67 delays 34 ps at the fast corner where a BUFx2
# delays 13, so a deep hold miss takes one cell instead of three.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# Pass the router's own hold repair options to the flow's repairs
# They keep the repair from padding ends that already meet the margin, which
# added thousands of cells to delay-line neighbours that need none.
if {[info exists ::env(HOLD_REPAIR_OPTIONS)] && $::env(HOLD_REPAIR_OPTIONS) ne ""
    && [info procs ::repair_timing_helper] ne "" && [info procs ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock {*}$args {*}$::env(HOLD_REPAIR_OPTIONS)
  }
}
