# Delay cells for hold repair

# Free the kit's delay cells, which the platform bars with every cell whose
# name holds xp. An HB4xp67 delays 34 ps at the fast corner where a BUFx2
# delays 13, so a deep hold miss takes one cell instead of three.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
