# REPAIR ON A FROZEN LAYOUT
# The router's own options that keep a repair from moving cells, rebuilding
# logic, copying gates or changing the clock tree.

proc frozen_repair_options {} {
  return {-skip_cell_moves -skip_placing_again -skip_last_gasp -skip_remap -skip_pin_swap -skip_gate_cloning}
}
