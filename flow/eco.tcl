set flow [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out $::env(PNR_OUT)
set corners {ss ff}

source $flow/libraries.tcl
source $flow/common.tcl
source $flow/reports.tcl
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)
source $flow/$level/setup.tcl

# DESIGN
# The routed database of the frozen layout, timed under the rules that the
# ECO closes.

read_db $::env(ECO_FROM).odb
read_settings $::env(ECO_FROM).settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# START
# Every cell's master and place before the change, to count the cells that
# the ECO adds, resizes and moves.

set block [ord::get_db_block]
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_start.spef
read_spef $out/eco_start.spef
set before [timing_figures]
set slew_before [sta::max_slew_violation_count]

# REPAIR
# Slew first, then setup by sizing alone, then hold. No repair may move a
# cell, rebuild logic or touch the clock tree, which stay as they were. The
# setup margins cover the 10 ps that sign-off read worse than the flow in
# the bank, and the 13 ps that flat timing read worse at the top.

set eco_slew_margin 10                  ;# percent of each slew limit
set eco_setup_margin [dict get {bank 12 tagger 12 top 15} $level]
set eco_hold_margin 8
set frozen_moves [frozen_repair_options]

# A cell of another footprint is wider, and the resizer slides it aside, up
# to three rows on the first top. Under the revision's limit on moves each
# cell keeps its footprint.
set revision [expr {[info exists ::env(ECO_REVISION)] && $::env(ECO_REVISION)}]
if {$revision} {
  lappend frozen_moves -match_cell_footprint
}

global_route -start_incremental

# Outside the revision, which may remove no cell, a delay cell comes off a
# path under the setup margin where the hold slack through it stays 45 ps
# above the hold margin, more than the slowest delay cell gives at FF. On
# the first fix, tag_rsp_tag[34] kept 65 ps of hold behind a 26 ps cell and
# missed setup by 9 ps in flat timing.
set trimmed 0
if {!$revision} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name $names {
    set pin [get_pins $name/Y]
    if {[get_property $pin slack_max] < $eco_setup_margin && [get_property $pin slack_min] > $eco_hold_margin + 45} {
      remove_buffers $name
      incr trimmed
    }
  }
  puts "eco: $trimmed delay cells taken off late paths"
}

repair_limits $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering {*}$frozen_moves
unset_dont_use $::delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin {*}$frozen_moves
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::delay_cells

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized
# cells take sites. The placer works in whole microns, about four rows, so
# the moves are counted below against the limit of two rows.

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement 1
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
# Nets on a new, resized or moved cell lose their wires and are routed
# again.

set added 0
set resized 0
set moved 0
set worst_move 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $start $name]} {
    incr added
  } else {
    lassign [dict get $start $name] master x0 y0
    if {$master eq [[$inst getMaster] getName] && $x == $x0 && $y == $y0} {
      continue
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$x != $x0 || $y != $y0} {
      incr moved
      set rows [expr {max(abs($x - $x0), abs($y - $y0)) / double([dbu $row_height])}]
      set worst_move [expr {max($worst_move, $rows)}]
      puts [format "eco: %s (%s to %s) moved %.2f rows" $name $master [[$inst getMaster] getName] $rows]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $resized resized, $moved moved (at most [format %.2f $worst_move] rows), $removed removed, [dict size $touched] nets rerouted"

# ROUTING

global_route -end_incremental
set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
file delete $out/5_route.drc.rpt
detailed_route -output_drc $out/5_route.drc.rpt {*}$route_options
set violations [route_violations $out/5_route.drc.rpt]
for {set round 0} {$violations > 0 && $round < 3} {incr round} {
  file delete $out/5_route.drc.rpt
  detailed_route -output_drc $out/5_route.drc.rpt {*}$route_options
  set violations [route_violations $out/5_route.drc.rpt]
}
set antennas [check_antennas -report_file $out/5_route.antenna.rpt]

write_db $out/5_route.odb
write_def $out/5_route.def

# TIMING ON EXTRACTED WIRES

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
read_spef $out/5_route.spef
set figures {}
dict for {name value} $before {
  dict set figures start_$name $value
}
set figures [dict merge $figures [dict create start_slew_violations $slew_before] [timing_figures] \
  [area_figures] [dict create slew_violations [sta::max_slew_violation_count] \
  router_violations $violations antenna_violations $antennas \
  start_cells [dict size $start] eco_cells_added $added eco_cells_resized $resized \
  eco_cells_moved $moved eco_cells_removed $removed eco_worst_move_rows [format %.2f $worst_move] \
  eco_changed_pct [format %.2f [expr {100.0 * ($added + $resized) / [dict size $start]}]]]]
write_summary $out/5_route.summary $figures
write_settings $out/5_route.settings
