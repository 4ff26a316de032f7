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

# The constraints count the port budgets from a register picked by its clock
# arrival when they are read. Read before extraction, as above, that pick
# sat 20 ps early at SS on the top, and sign-off, which reads them on
# extracted wires, read the fp_* inputs about 15 ps worse than this stage
# did. Once the parasitics are in, the constraints are read again.
proc reference_ports_on_extraction {} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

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
reference_ports_on_extraction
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
# The base fix repairs hold only at ends under this floor. Once the ports'
# reference is taken on extracted wires, this stage reads hold on the top's
# inputs within 1 ps of sign-off, and on its enq_* outputs about 50 ps worse
# (+5.3 ps against +57 ps on enq_desc[201]); padding those outputs to the
# revision's margin cost them their setup in flat timing.
set eco_fix_hold_floor 3
set frozen_moves [frozen_repair_options]

# A cell of another footprint is wider, and the resizer slides it aside, up
# to three rows on the first top. Under the revision's limit on moves each
# cell keeps its footprint.
set revision [expr {[info exists ::env(ECO_REVISION)] && $::env(ECO_REVISION)}]
if {$revision} {
  lappend frozen_moves -match_cell_footprint
}

# Registers keep their size in the revision. A scan flop of a larger drive
# shares the footprint of the smaller one but not its width: on the top, three
# SDFHx1 taken to SDFHx4 by the setup repair were legalized up to 8.2 rows
# away, over the revision's limit of two.
if {$revision} {
  set_dont_touch [all_registers -cells]
}
# A level may give its revision a hold margin of its own (eco_revision_hold_margin).
if {$revision && [info exists ::eco_revision_hold_margin]} {
  set eco_hold_margin $::eco_revision_hold_margin
}

global_route -start_incremental

# Outside the revision, which may remove no cell, a delay cell, or a buffer
# that hold repair put in (named hold*), comes off a path under the setup
# margin where the hold slack through it, less the
# cell's own shortest delay, stays eco_trim_reserve above the hold margin.
# The reserve covers the rerouted wires and flat timing, which read hold at
# FF 4 to 6 ps worse than the top's own timing. A fixed 45 ps in place of
# the cell's delay kept HB1xp67 cells of 18 ps at FF on the fp_* input
# paths of the top with closed supply tracks, which then missed setup.
set eco_trim_reserve 3

# A path that a partition launches is timed here through the partition's
# view, whose clock pessimism removal reads hold over 30 ps better than flat
# timing: tag_rsp_bucket[43] read +32 ps here and -3.2 ps flat once its four
# delay cells had come off. Cells whose shortest path starts in a partition
# keep their flavours, and keep their delay cells unless the level sets
# eco_partition_hold_allowance, which such a cell's hold must keep on top of
# the margin and reserve.
proc hold_from_partition {pin} {
  set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return 0
  }
  set start [get_property [lindex $paths 0] startpoint]
  if {[get_property $start is_port]} {
    return 0
  }
  set cell [get_property [get_property $start instance] liberty_cell]
  return [string match rob_* [get_property $cell name]]
}

# A level may name output ports whose setup flat timing reads worse than
# this stage, with the difference, in eco_flat_setup_offsets {PATTERN PS
# ...}. A delay cell whose worst late path ends at such a port is judged by
# that much less setup slack.
proc flat_setup_offset {pin} {
  if {![info exists ::eco_flat_setup_offsets]} {
    return 0
  }
  set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return 0
  }
  set end [get_property [lindex $paths 0] endpoint]
  if {![get_property $end is_port]} {
    return 0
  }
  foreach {pattern offset} $::eco_flat_setup_offsets {
    if {[string match $pattern [get_full_name $end]]} {
      return $offset
    }
  }
  return 0
}

set largest_offset 0
if {[info exists ::eco_flat_setup_offsets]} {
  foreach {pattern offset} $::eco_flat_setup_offsets {
    set largest_offset [expr {max($largest_offset, $offset)}]
  }
}

set trimmed 0
if {!$revision} {
  set names {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match HB* $master_name]
        || ([string match hold* [$inst getName]] && [string match BUF* $master_name])} {
      lappend names [$inst getName]
    }
  }
  foreach name $names {
    set pin [get_pins $name/Y]
    set setup [get_property $pin slack_max]
    if {$setup >= $eco_setup_margin + $largest_offset} {
      continue
    }
    if {$setup - [flat_setup_offset $pin] >= $eco_setup_margin} {
      continue
    }
    set allowance 0
    if {[hold_from_partition $pin]} {
      if {![info exists ::eco_partition_hold_allowance]} {
        continue
      }
      set allowance $::eco_partition_hold_allowance
    }
    # The cell's own shortest delay, rise and fall, from the arrivals at its
    # input and output.
    set input [get_pins $name/A]
    set delay 0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property $pin arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    if {[get_property $pin slack_min] - $delay > $eco_hold_margin + $eco_trim_reserve + $allowance} {
      remove_buffers $name
      incr trimmed
    }
  }
  puts "eco: $trimmed delay cells taken off late paths"
}

# Outside the revision, the cells of each path still under the setup margin
# take the next faster threshold voltage, delay cells too, one cell at a
# time. A swap stays only if the path's end gains, the worst setup slack
# does not fall, and hold through the cell and everywhere keeps the margin
# and reserve of the trimming above. The footprint stays, so no cell moves.
# The swaps reach paths under the level's eco_swap_margin where its settings
# give one, else under the setup margin.
if {![info exists ::eco_swap_margin]} {
  set eco_swap_margin $eco_setup_margin
}

proc faster_flavour {name} {
  foreach {slow fast} {_R _L _L _SL} {
    if {[string match *$slow $name]} {
      set candidate [string range $name 0 end-[string length $slow]]$fast
      if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
        return $candidate
      }
    }
  }
  return ""
}

proc swap_flavours {limit hold_floor} {
  set swapped 0
  set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 200 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_property $pin instance]
      set master [get_property [get_property $inst liberty_cell] name]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
        continue
      }
      set faster [faster_flavour $master]
      if {$faster eq "" || [hold_from_partition $pin]} {
        continue
      }
      set end_before [get_property $endpoint slack_max]
      set worst_before [sta::worst_slack -max]
      set hold_before [sta::worst_slack -min]
      replace_cell $inst [lindex [get_lib_cells */$faster] 0]
      set end_after [get_property $endpoint slack_max]
      set hold_here [get_property $pin slack_min]
      set hold_after [sta::worst_slack -min]
      if {$end_after > $end_before && [sta::worst_slack -max] >= $worst_before
          && $hold_here >= $hold_floor && $hold_after >= min($hold_before, $hold_floor)} {
        incr swapped
        puts [format "eco: %s %s to %s, end %s %.1f to %.1f ps" [get_full_name $inst] $master $faster \
          [get_full_name $endpoint] $end_before $end_after]
      } else {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  return $swapped
}

if {!$revision} {
  unset_case_analysis [get_ports scan_en]
  puts "eco: [swap_flavours $eco_swap_margin [expr {$eco_hold_margin + $eco_trim_reserve}]] cells on late paths swapped to a faster threshold voltage"
  set_case_analysis 0 [get_ports scan_en]
}

repair_limits $eco_slew_margin
# The revision repairs setup by sizing alone, then hold. The base fix gains
# its setup from the delay cells taken off above, and repairs hold only where
# a path is under the floor above, and there only the ends that miss it: the
# hold repair otherwise pads endpoints that meet hold narrowly, by smaller and
# slower drivers. On the top with closed supply tracks it so left
# rebuffer9288 on fp_bucket[11] a size smaller and in RVT, and that path went
# from +26.8 to -8.8 ps.
# The base fix's sizing, at the 15 ps margin or at 5, was taken back whole on
# the top with closed supply tracks. It aims at 5 ps, above the 2 ps that
# sign-off read worse than the flow at the top, one timed step at a time.
if {$revision} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering {*}$frozen_moves
} else {
  repair_timing -setup -setup_margin 5 -skip_buffering {*}$frozen_moves {*}[few_cells_repair_options]
}
unset_dont_use $::delay_cells
unset_case_analysis [get_ports scan_en]
set worst_hold [sta::worst_slack -min]
puts "eco: worst hold slack [format %.1f $worst_hold] ps before the hold repair"
if {$revision} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$frozen_moves
} elseif {$worst_hold < $eco_fix_hold_floor} {
  repair_timing -hold -hold_margin $eco_fix_hold_floor {*}[missed_hold_only_options] {*}$frozen_moves
}
# A level may let its revision's late paths take faster flavours after the
# hold repair too (eco_revision_swaps 1), under the same guards.
if {$revision && [info exists ::eco_revision_swaps] && $::eco_revision_swaps} {
  puts "eco: [swap_flavours $eco_swap_margin [expr {$eco_hold_margin + $eco_trim_reserve}]] cells on late paths swapped to a faster threshold voltage after the hold repair"
}
# Outside the revision, each output port that the level lists under
# port_delay_outputs gets one port_delay_cell ahead of its output buffer, at
# the buffer's place. The level's settings say why its own timing cannot see
# the need; the revision keeps the cells. A port whose setup slack is under
# port_delay_min_slack keeps its path as it is, since the hold repair has
# already padded it.
if {!$revision && [info exists ::port_delay_outputs]} {
  set delay_master [lindex [get_lib_cells */$::port_delay_cell] 0]
  set padded 0
  set kept 0
  foreach port [get_ports $::port_delay_outputs] {
    if {[get_property $port direction] ne "output"} {
      error "eco: port [get_full_name $port] under port_delay_outputs is no output"
    }
    if {[get_property $port slack_max] < $::port_delay_min_slack} {
      incr kept
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "eco: output [get_full_name $port] has [llength $drivers] driving pins"
    }
    set buffer [get_property [lindex $drivers 0] instance]
    set inputs [get_pins -quiet -of_objects $buffer -filter "direction == input"]
    if {![get_property [get_property $buffer liberty_cell] is_buffer] || [llength $inputs] != 1} {
      error "eco: output [get_full_name $port] is driven by [get_full_name $buffer], no buffer"
    }
    set inst [$block findInst [get_full_name $buffer]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_master -load_pins $inputs -location [list [microns $x] [microns $y]] \
      -buffer_name port_delay -net_name port_delay
    incr padded
  }
  puts "eco: $padded output ports given a $::port_delay_cell ahead of their buffers, $kept short of setup slack left as they are"
}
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

# In the revision, a resized cell that legalization took more than two rows
# away gets its first master and place back, and the cells around it stay.
# A resized buffer of the top went 3 rows.
if {$revision} {
  set reverted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    lassign [dict get $start $name] master x0 y0
    lassign [$inst getLocation] x y
    if {max(abs($x - $x0), abs($y - $y0)) > 2 * [dbu $row_height]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x0 $y0
      lappend reverted $inst
      puts "eco: $name back to $master at its place"
    }
  }
  if {[llength $reverted]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $reverted $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement 1
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }
}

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
reference_ports_on_extraction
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
