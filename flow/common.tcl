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
