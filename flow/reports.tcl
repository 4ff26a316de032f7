# SLACK BY CORNER

proc worst_slack_ps {corner side} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
  return [format %.1f [expr {$slack * 1e12}]]
}

proc total_negative_slack_ps {corner side} {
  set slack [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
  return [format %.1f [expr {$slack * 1e12}]]
}

# CELLS BY KIND

# Count and area of the cells whose masters match a pattern.
proc cells_of {pattern} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match $pattern [$master getName]]} {
      incr count
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return [list $count $area]
}

# Standard-cell area without fillers and taps, and utilization of the core
# with the macros counted in.
proc cell_area_and_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set fixed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set fixed [expr {$fixed + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list $cells [expr {($cells + $fixed) / $core_area}]]
}

# SUMMARY

# Writes the figures of a stage as name value lines, prints them and keeps
# them in the record for the next stage's settings.
proc write_summary {path figures} {
  set out [open $path w]
  dict for {name value} $figures {
    puts $out [format "%-28s %s" $name $value]
    puts [format "summary: %-28s %s" $name $value]
    set ::record($name) $value
  }
  close $out
}

proc timing_figures {} {
  set figures {}
  foreach corner $::corners {
    dict set figures setup_wns_${corner}_ps [worst_slack_ps $corner max]
    dict set figures setup_tns_${corner}_ps [total_negative_slack_ps $corner max]
    dict set figures hold_wns_${corner}_ps [worst_slack_ps $corner min]
    dict set figures hold_tns_${corner}_ps [total_negative_slack_ps $corner min]
  }
  return $figures
}

proc area_figures {} {
  lassign [cell_area_and_utilization] cells utilization
  lassign [cells_of HB*] hold_cells hold_area
  return [dict create \
    cell_area_um2 [format %.1f $cells] \
    utilization_pct [format %.1f [expr {100 * $utilization}]] \
    instances [llength [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] isFiller}] 1]] \
    delay_cells $hold_cells \
    delay_cell_area_pct [format %.2f [expr {100 * $hold_area / $cells}]]]
}

# CLOCK SKEW

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Register clock latencies of each clock at each corner, midway between early
# and late, so the derates drop out. Skew is their spread. Macro clock pins
# are kept apart and given as their offset from the registers' mean.
proc clock_skew_figures {} {
  set figures {}
  foreach corner $::corners {
    set registers {}
    set macros {}
    foreach pin [concat [all_registers -clock_pins] [macro_clock_pins]] {
      if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        continue
      }
      sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        continue
      }
      set latency [expr {($early + $late) / 2}]
      if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
        dict lappend macros $clock $latency
      } else {
        dict lappend registers $clock $latency
      }
    }
    dict for {clock latencies} $registers {
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      dict set figures latency_${clock}_${corner}_ps [format "%.1f %.1f %.1f" $low $mean $high]
      dict set figures skew_${clock}_${corner}_ps [format %.1f [expr {$high - $low}]]
      if {[dict exists $macros $clock]} {
        set offsets [lmap latency [dict get $macros $clock] {expr {$latency - $mean}}]
        dict set figures macro_offset_${clock}_${corner}_ps [format "%.1f %.1f" \
          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      }
    }
  }
  return $figures
}

# GLOBAL ROUTE OVERFLOW

# Gcell edges of the congestion report as {tracks x0 y0 x1 y1}, the box in
# microns.
proc congested_edges {path} {
  if {![file exists $path]} {
    return {}
  }
  set edges {}
  set tracks 0
  set in [open $path]
  while {[gets $in line] >= 0} {
    regexp {congestion:(\d+)} $line -> tracks
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend edges [list $tracks $x0 $y0 $x1 $y1]
    }
  }
  close $in
  return $edges
}

# ROUTER VIOLATIONS

# Signal nets that the router's violation report names.
proc route_violation_nets {path} {
  set names {}
  if {![file exists $path]} {
    return $names
  }
  set in [open $path]
  while {[gets $in line] >= 0} {
    foreach {_ name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $in
  return $names
}

# Boxes {x0 y0 x1 y1} in microns of the violations in a router's report.
proc route_violation_boxes {path} {
  set boxes {}
  if {![file exists $path]} {
    return $boxes
  }
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {[string match "*bbox*" $line]} {
      error "route_violation_boxes: a box line that this reader does not take: $line"
    }
  }
  close $in
  return $boxes
}

proc route_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set count 0
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}
