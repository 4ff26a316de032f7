# LANES
# Each lane's two counter macros form a facing pair, the first mirrored so
# their pins meet in the channel between them. Pairs stand side by side along
# the south edge in lane order.

set macro [[ord::get_db] findMaster $macro_master]
set macro_width [microns [$macro getWidth]]
set macro_height [microns [$macro getHeight]]
set lanes {}
foreach inst [find_macros $macro_master] {
  if {![regexp $lane_of_macro [$inst getName] -> lane]} {
    error "no lane in macro name [$inst getName]"
  }
  dict lappend lanes $lane $inst
}
set lanes [lsort -integer -stride 2 -index 0 $lanes]
set pair_width [snap_up [expr {2 * $macro_width + $pair_channel}] $macro_step_x]

# OUTLINE
# The macro row sets the width, and the height gives the target utilization
# with every flop counted as a scan flop and the later growth counted in, as
# in the bank.

lassign [netlist_areas] cell_area macro_area
set allowance [expr {$growth * $cell_area}]
set core_area [expr {($cell_area + $allowance + $macro_area) / $utilization}]
set core_width [expr {[dict size $lanes] * $pair_width}]
set core_height [snap_up [expr {max($core_area / $core_width, $macro_height + 10)}] $row_height]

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

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]
set lane_spans {}
set x $core_left
dict for {lane pair} $lanes {
  if {[llength $pair] != 2} {
    error "lane $lane holds [llength $pair] macros"
  }
  place_macro_at [lindex $pair 0] $x $core_bottom MY
  place_macro_at [lindex $pair 1] [expr {$x + $pair_width - $macro_width}] $core_bottom R0
  dict set lane_spans $lane [list $x [expr {$x + $pair_width}]]
  set x [expr {$x + $pair_width}]
}

# ROWS AND TAPS

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each lane's requests and responses sit on the north edge above its own
# macro pair. Clocks, resets, ring and scan leave on the east edge above the
# macro row.

dict for {lane span} $lane_spans {
  set ports [concat \
    [lane_bits tag_req_key $lane 128] [lane_bits tag_req_valid $lane 1] [lane_bits tag_rsp_valid $lane 1] \
    [lane_bits tag_rsp_bucket $lane 10] [lane_bits tag_rsp_tag $lane 12]]
  pins_on_side north $ports $span
}
pins_on_side east {clk ring_clk rst_n ring_rst_n scan_* ring_*} \
  [list [expr {$core_bottom + $macro_height + 2}] $core_top]
place_pins -hor_layers M4 -ver_layers M5

# POWER GRID

partition_grid
