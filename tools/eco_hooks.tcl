# REPAIR ON A FROZEN LAYOUT
# The router's own options that keep a repair from moving cells, rebuilding
# logic, copying gates or changing the clock tree.

proc frozen_repair_options {} {
  return {-skip_cell_moves -skip_placing_again -skip_last_gasp -skip_remap -skip_pin_swap -skip_gate_cloning}
}

# The router's option that times each step of a setup repair on its own and
# keeps what gains, for a fix of a few paths near zero slack. Without it the
# repair of the whole top was taken back at once.
proc few_cells_repair_options {} {
  return {-few_cells}
}

# The router's option that repairs hold only at ends that miss the margin,
# and keeps nothing in hand at ends that meet it.
proc missed_hold_only_options {} {
  return {-hold_missed_only}
}
