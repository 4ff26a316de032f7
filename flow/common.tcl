# GRID HELPERS

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# NETLIST AREAS

# Standard-cell and macro area of the linked netlist, with every flop counted
# at the size of its scan twin, so that outlines hold their utilization after
# the swap.
proc netlist_areas {} {
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set twin_master [$db findMaster $twin]
      set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
  return [list $cell_area $macro_area]
}

# MACROS BY QUERY

# Instances of a block master whose names match a glob, in dictionary order.
proc find_macros {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master_name matches $pattern"
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Places a macro with its lower-left corner at x y (microns) after the turn.
# Callers keep x and y on macro_step_x and macro_step_y, so the M4 pins stay
# on tracks and the edges on rows and site columns.
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Stacks macros upwards from y, each a pitch above the last.
proc place_macro_column {insts x y pitch orientation} {
  foreach inst $insts {
    place_macro_at $inst $x $y $orientation
    set y [expr {$y + $pitch}]
  }
}

# Keeps placement density low beside the pin edge of each macro, so hold
# buffers and later fixes find free sites next to the macro inputs. The
# blockages hold during global placement only: left in, they cover taps and
# endcaps, which check_placement refuses.
proc reserve_pin_side {master_name width density} {
  set blockages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    if {[macro_pin_side $inst] eq "west"} {
      set region [list [expr {$x0 - $width}] $y0 $x0 $y1]
    } else {
      set region [list $x1 $y0 [expr {$x1 + $width}] $y1]
    }
    lappend blockages [create_blockage -region $region -max_density $density]
  }
  return $blockages
}

# Side of the die that a placed macro's signal pins face.
proc macro_pin_side {inst} {
  set master [$inst getMaster]
  set west 0
  set east 0
  set half [expr {[$master getWidth] / 2}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$mterm getBBox] xMin] < $half} {
      incr west
    } else {
      incr east
    }
  }
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  if {($west > $east) != $mirrored} {
    return west
  }
  return east
}

# PINS BY SIDE

# Ports whose names match any of the globs, bus bits included. Brackets in a
# pattern stand for themselves.
proc ports_matching {patterns} {
  set patterns [lmap pattern $patterns {string map {[ \\[ ] \\]} $pattern}]
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Keeps ports on one edge, within an optional stretch {begin end} in microns.
proc pins_on_side {side patterns {stretch {}}} {
  set edge [dict get {north top south bottom west left east right} $side]
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  if {$stretch eq ""} {
    set region "$edge:*"
  } else {
    set region [format "%s:%.3f-%.3f" $edge {*}$stretch]
  }
  set_io_pin_constraint -pin_names $names -region $region
}

# Ports of one lane of a packed bus: bits lane*width to lane*width+width-1.
proc lane_bits {port lane width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$port\[[expr {$lane * $width + $i}]\]"
  }
  return $bits
}

# SETTINGS RECORD

# Writes the settings that the floorplan check reads, as name value lines.
proc write_settings {path} {
  set out [open $path w]
  foreach name [lsort [array names ::record]] {
    puts $out [concat $name $::record($name)]
  }
  close $out
}

proc read_settings {path} {
  set in [open $path]
  while {[gets $in line] >= 0} {
    set ::record([lindex $line 0]) [lrange $line 1 end]
  }
  close $in
}

# LIMITS AND HOLD

# Slew, load and fanout repair with a margin on the slew limit. scan_en is
# under case analysis, which repairs leave unbuffered, so the case is lifted
# while they run.
proc repair_limits {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# Setup is repaired to the level's setup_margin where its settings give one,
# and to zero slack elsewhere.
proc repair_setup {} {
  if {[info exists ::setup_margin]} {
    repair_timing -setup -setup_margin $::setup_margin
  } else {
    repair_timing -setup
  }
}

# Shift paths get hold repair too, so scan_en is free while it runs. The
# delay cells, barred from every other repair, take the macros' 50 ps of hold
# in a few cells an input.
proc repair_hold {margin} {
  unset_dont_use $::delay_cells
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $::delay_cells
}

# Hold repair at the tree and at global route pads paths whose hold comes out
# far ahead once the wires are extracted, and the pads then cost setup: on the
# first routed top, 683 delay cells stood ahead of output ports that kept 80 ps
# of hold at FF and missed setup by 33 ps at SS. A delay cell on a path that
# misses setup is taken out while the hold slack through it stays above the
# margin by more than the slowest delay cell adds at FF.
proc trim_delay_cells {margin} {
  set reserve [expr {$margin + 45}]
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  set removed 0
  foreach name $names {
    set pin [get_pins $name/Y]
    if {[get_property $pin slack_max] < 0 && [get_property $pin slack_min] > $reserve} {
      remove_buffers $name
      incr removed
    }
  }
  puts "hold: $removed delay cells taken off paths that miss setup"
  return $removed
}

# CLOCK SLEW
# The tree builder sizes its buffers for skew, not for the slew that sign-off
# reads on its extraction of the routed wires: on the bank's gated trees that
# came out up to 1.5 times the estimate after the tree and 1.36 times the
# router's own extraction, and on a gated tree of the top, whose wires detour
# round the partitions, 1.75 times the estimate after the tree. The next
# stepping's revision may not touch the tree, and its limit is 90 ps. So the
# tree is sized to clock_slew_target, after the tree on the placement estimate
# and again after global routing on the routes. Each tree buffer whose loads
# see more than the target at the slow corner gets the next stronger buffer of
# the ladder, pass by pass until no driver changes. Returns the number of
# swaps; drivers at the ladder's top, and nets driven by other cells, are
# listed and left as they are. The register files' clock buffers keep the
# drive that attach_macro_clocks gave them: made stronger, they clocked the
# bank's register files up to 63 ps ahead of its flops, and the skew inside
# the bank reached 84.6 ps in flat timing, over the 60 ps limit.
set clock_slew_target 55
set clock_buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc clock_tree_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Worst slow-corner slew (ps) over the input pins on the net that an instance
# pin drives.
proc load_slew_max {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0.0
  }
  set worst 0.0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc repair_clock_slew {target parasitics} {
  set db [ord::get_db]
  set swaps 0
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics $parasitics
    set changed 0
    set stuck {}
    foreach inst [clock_tree_buffers] {
      set slew [load_slew_max [$inst findITerm Y]]
      if {$slew <= $target} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      regexp {^([^_]+)_(.*)$} $master_name -> base suffix
      set step [lsearch -exact $::clock_buffer_ladder $base]
      if {$step < 0 || $step + 1 >= [llength $::clock_buffer_ladder]} {
        lappend stuck "[$inst getName] ($master_name, [format %.1f $slew] ps)"
        continue
      }
      set stronger [$db findMaster "[lindex $::clock_buffer_ladder [expr {$step + 1}]]_$suffix"]
      if {$stronger eq "NULL"} {
        error "repair_clock_slew: no [lindex $::clock_buffer_ladder [expr {$step + 1}]]_$suffix"
      }
      $inst swapMaster $stronger
      incr changed
    }
    incr swaps $changed
    puts "clock slew pass $pass: $changed tree buffers made stronger"
    if {$changed == 0} {
      break
    }
  }
  # Nets into the tree that no tree buffer drives (clock gates, ports).
  foreach inst [clock_tree_buffers] {
    set input [$inst findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver ne "" && ![string match clkbuf_* [$driver getName]]} {
      set slew [load_slew_max $input]
      if {$slew > $target} {
        lappend stuck "net [[$input getNet] getName] from [$driver getName] ([format %.1f $slew] ps)"
      }
    }
  }
  foreach item [lsort -unique $stuck] {
    puts "clock slew over [format %.0f $target] ps left: $item"
  }
  return $swaps
}

# MACRO PIN EDGES
# Keeps a layer off a strip of the given width outside each macro's pin edge,
# over the macro's height. Returns the number of strips.
proc keep_layer_off_pin_edges {master_name layer_name width} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set strips 0
  foreach inst [find_macros $master_name] {
    set box [$inst getBBox]
    if {[macro_pin_side $inst] eq "west"} {
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - [dbu $width]}] [$box yMin] [$box xMin] [$box yMax]
    } else {
      odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr {[$box xMax] + [dbu $width]}] [$box yMax]
    }
    incr strips
  }
  return $strips
}

# MACRO CLOCK PINS

# Takes the clock pins of every macro of a master off their nets, so the
# tree builder makes no tree of its own for them. Returns {iterm net} pairs.
proc detach_macro_clocks {master_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  return $detached
}

# Port that a clock pin is reached from through buffers and inverters alone,
# or "" behind a clock gate or any other cell.
proc ungated_clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

# Drivers of the leaf nets of a clock's tree that no clock gate stands in
# front of, as {inst x y}.
proc ungated_leaf_drivers {clock_port} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $found $net]} {
      continue
    }
    if {[ungated_clock_source $clock_pin] ne $clock_port} {
      continue
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        dict set found $net [list $driver [[$driver getBBox] xCenter] [[$driver getBBox] yCenter]]
      }
    }
  }
  return [dict values $found]
}

# Instance that drives a net, or "" for a port or an undriven net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Hangs the detached macro clock pins on the register tree. Each macro gets a
# copy of the buffer one level above its nearest leaf, fed from that buffer's
# own input. A macro clock pin loads as much as fifty flops, which a shared
# leaf could not take, and a clock about one buffer ahead of the registers
# around it eases the 50 ps of hold on the macro inputs.
proc attach_macro_clocks {detached {stage parent}} {
  set block [ord::get_db_block]
  set by_inst {}
  foreach pair $detached {
    lassign $pair iterm net
    dict lappend by_inst [$iterm getInst] $pair
  }
  set leaves {}
  set copies 0
  dict for {inst pairs} $by_inst {
    set clock_port [[lindex $pairs 0 1] getName]
    if {![dict exists $leaves $clock_port]} {
      dict set leaves $clock_port [ungated_leaf_drivers $clock_port]
    }
    set x 0
    set y 0
    foreach pair $pairs {
      set box [[lindex $pair 0] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set x [expr {$x / [llength $pairs]}]
    set y [expr {$y / [llength $pairs]}]
    set best ""
    set best_distance 1e18
    foreach leaf [dict get $leaves $clock_port] {
      lassign $leaf driver leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no ungated leaf of $clock_port for [$inst getName]"
    }
    set source [net_driver [[$best findITerm A] getNet]]
    if {$stage eq "leaf" || $source eq "" || ![regexp {^(BUF|INV|CKINV)} [[$source getMaster] getName]]} {
      set source $best
    }

    # The buffer and its net must be named apart: a netlist or SPEF reader
    # that meets one name for both takes the net's nodes for the buffer's pins.
    # A level may set macro_clock_min_drive: a buffer copy of a weaker drive
    # takes that drive, in the same flavour.
    set master [$source getMaster]
    if {[info exists ::macro_clock_min_drive]
        && [regexp {^BUFx([0-9]+)f?_(.*)$} [$master getName] -> drive suffix]
        && $drive < $::macro_clock_min_drive} {
      set stronger [[ord::get_db] findMaster "BUFx${::macro_clock_min_drive}_$suffix"]
      if {$stronger eq "NULL" || $stronger eq ""} {
        error "no BUFx${::macro_clock_min_drive}_$suffix for the macro clock of [$inst getName]"
      }
      set master $stronger
    }

    incr copies
    set copy [odb::dbInst_create $block $master "macro_clock_buffer_$copies"]
    [$copy findITerm A] connect [[$source findITerm A] getNet]
    set net [odb::dbNet_create $block "macro_clock_$copies"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach pair $pairs {
      [lindex $pair 0] connect $net
    }
    # Next to the pins, outside the halo; legalization finds the site.
    set offset [dbu [expr {$::macro_halo + 1.0}]]
    if {[macro_pin_side $inst] eq "west"} {
      set place_x [expr {[[$inst getBBox] xMin] - $offset}]
    } else {
      set place_x [expr {[[$inst getBBox] xMax] + $offset}]
    }
    $copy setLocation $place_x $y
    $copy setPlacementStatus PLACED
    puts "clock: [$inst getName] on [$net getName], a copy of [$source getName] ([[$source getMaster] getName]) as [$master getName]"
  }
  global_connect
  return $copies
}

# CONGESTION

# Pads the cells under and around congested gcell edges for one legalization,
# so that they spread into the free sites next to them, and then takes the
# padding away again.
proc spread_congested_cells {edges reach sites} {
  set block [ord::get_db_block]
  set crowded {}
  foreach edge $edges {
    lassign $edge tracks x0 y0 x1 y1
    set box [list [dbu [expr {$x0 - $reach}]] [dbu [expr {$y0 - $reach}]] \
      [dbu [expr {$x1 + $reach}]] [dbu [expr {$y1 + $reach}]]]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set bbox [$inst getBBox]
      if {[$bbox xMax] > [lindex $box 0] && [$bbox xMin] < [lindex $box 2] &&
          [$bbox yMax] > [lindex $box 1] && [$bbox yMin] < [lindex $box 3]} {
        dict set crowded [$inst getName] 1
      }
    }
  }
  set names [dict keys $crowded]
  if {[llength $names] == 0} {
    return 0
  }
  set insts [get_cells $names]
  set_placement_padding -instances $insts -left $sites -right $sites
  detailed_placement
  set_placement_padding -instances $insts -left 0 -right 0
  detailed_placement
  return [llength $names]
}

# ROUTING OVER PARTITIONS

# Over a partition the top owns only the reserved M6 tracks, which nothing
# else needs room beside, so they are not derated there. The region reaches
# over the halo, which holds no cells: gcells cut by a partition edge kept the
# derate and became the bottleneck for wires over a partition's corner.
proc keep_tracks_over_blocks {layer margin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set_global_routing_region_adjustment [list [expr {[microns [$box xMin]] - $margin}] \
        [expr {[microns [$box yMin]] - $margin}] [expr {[microns [$box xMax]] + $margin}] \
        [expr {[microns [$box yMax]] + $margin}]] -layer $layer -adjustment 0
    }
  }
}
