# OUTLINE
# The slot macros fill the east edge in two stacks around the output pins, so
# they set the height. The width gives the target utilization with every flop
# counted as a scan flop, and with the growth that the tree, hold and timing
# repair and the taps add after the floorplan (measured on the last routed bank)
# counted in.

set expected [find_macros $macro_master $expected_macros]
set slots [find_macros $macro_master $slot_macros]
set macro [[ord::get_db] findMaster $macro_master]
set macro_width [microns [$macro getWidth]]
set macro_height [microns [$macro getHeight]]

lassign [netlist_areas] cell_area macro_area
set allowance [expr {$growth * $cell_area}]
set core_area [expr {($cell_area + $allowance + $macro_area) / $utilization}]
set core_height [snap_up [expr {[llength $slots] * $macro_height + $pin_band}] $macro_step_y]
set core_width [snap_up [expr {$core_area / $core_height}] $macro_step_x]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
reserve_m6_tracks

puts [format "outline: cells %.1f um2, allowance %.1f um2, macros %.1f um2, core %.1f x %.1f um (%.1f um2, target %.0f%%)" \
  $cell_area $allowance $macro_area $core_width $core_height [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
set ::record(utilization) $utilization
set ::record(netlist_cell_area) $cell_area
set ::record(area_allowance) $allowance
set ::record(macro_area) $macro_area
set ::record(macro_halo) $macro_halo

# MACROS
# Expected-tag macros stand on the west edge on either side of the input pins,
# mirrored so their pins face the lookup logic. Slot macros stand on the east
# edge, half below and half above the output pins, facing the drain.

set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]
set middle [expr {$core_bottom + $core_height / 2}]

set west_x [snap_up $core_left $macro_step_x]
set upper_y [snap_up [expr {$middle + $pin_band / 2}] $macro_step_y]
set lower_y [snap_down [expr {$middle - $pin_band / 2 - $macro_height}] $macro_step_y]
place_macro_at [lindex $expected 0] $west_x $upper_y MY
place_macro_at [lindex $expected 1] $west_x $lower_y MY

set below [expr {[llength $slots] / 2}]
set above [expr {[llength $slots] - $below}]
set east_x [expr {[snap_down [expr {$core_right - $macro_width}] $macro_step_x] - $pin_track_offset}]
set top_stack [snap_down [expr {$core_top - $above * $macro_height}] $macro_step_y]
place_macro_column [lrange $slots 0 [expr {$below - 1}]] $east_x $core_bottom $macro_height R0
place_macro_column [lrange $slots $below end] $east_x $top_stack $macro_height R0

# ROWS AND TAPS

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Inputs from the crossbar on the west, releases and their credits on the
# east, clocks, resets, ring and scan on the south between the macro columns.

set band [list [expr {$middle - $pin_band / 2}] [expr {$middle + $pin_band / 2}]]
pins_on_side west {fp_*} $band
pins_on_side east {enq_*} $band
pins_on_side south {clk ring_clk rst_n ring_rst_n scan_* ring_*} \
  [list [expr {$core_left + $macro_width + 2}] [expr {$core_right - $macro_width - 2}]]
place_pins -hor_layers M4 -ver_layers M5

# POWER GRID

partition_grid
