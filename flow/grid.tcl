# SUPPLY STRAP PATTERN

# One pattern of vertical supply straps for both levels: a partition's M5
# straps and the top's M7 straps stand at the same pitch and phase, VDD over
# VDD and VSS over VSS, so that a partition's current climbs from M5 through
# VIA56, a short M6 piece and VIA67 to M7 without running along M6. The phase
# is the VDD strap's centre measured from the die's origin (on an M5 track),
# and VSS stands half a pitch east. Every partition's origin in the top lies on
# a whole number of pitches, so each copy stands on the pattern. The pitch
# divides the bank pitch of the top (77.76 um, fifteen times) and is a whole
# number of sites and M5 and M7 track steps (9 x 0.576 um). At a phase of
# 1.932 um a VSS strap stood 0.47 um east of the slot macros' pin column in
# the bank, and three end-of-line violations there on M5 outlasted every
# round of the router; at 2.604 um the nearest strap stands 1.1 um from it,
# and at least 0.57 um from every macro pin column of either partition.
set supply_pitch 5.184
set supply_phase 2.604
set supply_m5_width 0.12
set supply_m7_width 0.544

# Over the macros, which draw most of a partition's current, each strap of the
# pattern becomes a bundle of three, 0.864 um apart (a sixth of the pitch), in
# the partition's M5 and the top's M7 alike. A strap's slot is then its
# distance from the phase in sixths of a pitch: slots 0 to 2 of each pitch are
# VDD and slots 3 to 5 VSS, and the plain pattern uses slots 0 and 3.
set supply_bundle 3
set supply_macro_keepoff 3.0            ;# bundles stay this far from a macro's pin edge

proc supply_slot_step {} {
  return [expr {$::supply_pitch / (2.0 * $::supply_bundle)}]
}

# The net that owns a slot, or "" off the slot grid.
proc supply_slot_net {centre} {
  set step [dbu [supply_slot_step]]
  set offset [expr {$centre - [dbu $::supply_phase]}]
  if {$offset % $step != 0} {
    return ""
  }
  set slot [expr {(($offset / $step) % (2 * $::supply_bundle) + 2 * $::supply_bundle) % (2 * $::supply_bundle)}]
  return [expr {$slot < $::supply_bundle ? "VDD" : "VSS"}]
}

# Offset of a grid's first VDD strap from the core's west edge. The grid
# generator, as seen here, puts a strap's centre at the core's edge plus the
# offset, and the check below holds every strap to the pattern.
proc supply_offset {width} {
  set core_x [microns [[[ord::get_db_block] getCoreArea] xMin]]
  set first [expr {$::supply_phase - $core_x}]
  set offset [expr {$first - floor($first / $::supply_pitch) * $::supply_pitch}]
  return [format %.4f $offset]
}

proc supply_spacing {width} {
  return [format %.4f [expr {$::supply_pitch / 2.0 - $width}]]
}

# Straps of one layer that miss the pattern, found by query: each strap's
# centre, measured from the die's origin, must lie on a slot of its net.
proc check_supply_pattern {layer_name} {
  set block [ord::get_db_block]
  set faults 0
  set count 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name || [$box getDY] <= [$box getDX]} {
          continue
        }
        incr count
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[supply_slot_net $centre] ne $net_name} {
          if {$faults < 6} {
            puts "grid: $net_name $layer_name strap centred at [microns $centre] ([microns [$box yMin]] to [microns [$box yMax]]) off the pattern"
          }
          incr faults
        }
      }
    }
  }
  if {$count == 0 || $faults > 0} {
    error "grid: $faults of $count $layer_name straps miss the supply pattern (pitch $::supply_pitch, phase $::supply_phase)"
  }
  set ::record(supply_pitch) $::supply_pitch
  set ::record(supply_phase) $::supply_phase
  set ::record(supply_bundle) $::supply_bundle
  puts "grid: $count $layer_name straps on the supply pattern"
}

# RESERVED M6 TRACKS

# Partitions leave every third M6 track to the top. The M6 track grid is
# rebuilt from the two free tracks of each three, so neither router puts a
# wire on a reserved one, and the pattern is recorded for the abstract and the
# floorplan check.
proc reserve_m6_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set pitch [$layer getPitch]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridPatternY 0] 0]
  set die [$block getDieArea]
  set span [expr {[$die dy] - $origin}]
  set x_pattern [$grid getGridPatternX 0]

  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  $grid addGridPatternX {*}$x_pattern
  foreach free {1 2} {
    set start [expr {$origin + $free * $pitch}]
    set count [expr {($span - $free * $pitch) / (3 * $pitch) + 1}]
    $grid addGridPatternY $start $count [expr {3 * $pitch}]
  }

  set ::record(m6_reserved_origin) [microns $origin]
  set ::record(m6_reserved_step) [microns [expr {3 * $pitch}]]
  set ::record(m6_track_pitch) [microns $pitch]
}

# M6 supply wires of minimum width on free tracks. Each set holds VDD on the
# free tracks of `triples` consecutive triples and VSS on the next ones, and
# repeats every `triples_per_set` triples. A stock strap is wider than the
# 0.16 um between two reserved tracks, and the grid generator puts no via on a
# minimum-width M6 wire, so the wires, their VIA56 cuts to the M5 straps of
# their net and the supply pins are drawn here, after the rest of the grid.
proc add_m6_supply_wires {triples triples_per_set} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer M6]
  set via [$tech findVia VIA56]
  set pitch [dbu $::record(m6_track_pitch)]
  set step [dbu $::record(m6_reserved_step)]
  set origin [dbu $::record(m6_reserved_origin)]
  set half [expr {[$layer getWidth] / 2}]
  set cut_offset [dbu 0.03]
  set core [$block getCoreArea]

  set cut_half [expr {[[$via getBBox] dy] / 2}]
  set piece_half [expr {[dbu $::supply_m7_width] / 2}]
  set pieces 0
  set first [expr {$origin + int(ceil(double([$core yMin] - $origin) / $step)) * $step}]
  set wires 0
  set skipped 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      $bterm setSpecial
    }
    set index [expr {$net_name eq "VDD" ? 0 : 1}]
    for {set base $first} {$base + 2 * $triples * $step <= [$core yMax]} {incr base [expr {$triples_per_set * $step}]} {
      for {set triple 0} {$triple < $triples} {incr triple} {
        foreach free {1 2} {
          set y [expr {$base + ($index * $triples + $triple) * $step + $free * $pitch}]
          # One cut a crossing, west on the first free track and east on
          # the second: cuts on neighbouring tracks break the V5 spacing.
          set shift [expr {$free == 1 ? -$cut_offset : $cut_offset}]
          set cuts {}
          foreach strap $straps {
            lassign $strap x0 x1 y0 y1
            if {$y - $cut_half < $y0 || $y + $cut_half > $y1} {
              continue
            }
            lappend cuts [expr {($x0 + $x1) / 2 + $shift}]
          }
          # The straps stop short of the core edge over macros, and a wire
          # that crosses none of them would float.
          if {[llength $cuts] == 0} {
            incr skipped
            continue
          }
          odb::dbSBox_create $swire $layer [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
          # The pins are the pieces of the wire under the top's M7 straps,
          # one a crossing, as long as the strap is wide.
          foreach x $cuts {
            set centre [expr {$x - $shift}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer [expr {max([$core xMin], $centre - $piece_half)}] [expr {$y - $half}] \
              [expr {min([$core xMax], $centre + $piece_half)}] [expr {$y + $half}]
            $pin setPlacementStatus FIRM
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr pieces
          }
          incr wires
        }
      }
    }
  }
  set ::record(m6_supply_wires) $wires
  set ::record(m6_supply_pieces) $pieces
  puts "grid: $wires M6 supply wires with $pieces pin pieces, $skipped left out for want of a strap below"
}

# BUNDLES OVER THE MACROS

# The bundles' extra M5 straps over each macro, from its pin edge's keep-off
# to its far side's halo, with a VIA45 cut at each crossing with a macro
# supply pin of their net on M4.
proc add_macro_bundles {master_name halo} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set via [$tech findVia VIA45]
  set half [expr {[dbu $::supply_m5_width] / 2}]
  set step [dbu [supply_slot_step]]
  set core [$block getCoreArea]
  set straps 0
  set cuts 0
  foreach inst [find_macros $master_name] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set pins_west 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set pins_west [expr {[[$mterm getBBox] xMin] < [$master getWidth] / 2}]
        break
      }
    }
    if {[$inst getOrient] in {MY R180}} {
      set pins_west [expr {!$pins_west}]
    }
    set low [expr {$pins_west ? [$box xMin] + [dbu $::supply_macro_keepoff] : max([$core xMin], [$box xMin] - [dbu $halo])}]
    set high [expr {$pins_west ? min([$core xMax], [$box xMax] + [dbu $halo]) : [$box xMax] - [dbu $::supply_macro_keepoff]}]

    # Macro supply pins on M4, in the block's coordinates.
    set rails {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M4"} {
          lappend rails [list [$net getName] [$rect xMin] [$rect xMax] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
        }
      }
    }

    set first [expr {[dbu $::supply_phase] + int(ceil(double($low + $half - [dbu $::supply_phase]) / $step)) * $step}]
    for {set x $first} {$x + $half <= $high} {incr x $step} {
      set net_name [supply_slot_net $x]
      set slot [expr {(($x - [dbu $::supply_phase]) / $step % (2 * $::supply_bundle) + 2 * $::supply_bundle) % (2 * $::supply_bundle)}]
      if {$slot % $::supply_bundle == 0} {
        continue
      }
      set swire [lindex [[$block findNet $net_name] getSWires] 0]
      odb::dbSBox_create $swire $m5 [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax] STRIPE
      incr straps
      foreach rail $rails {
        lassign $rail rail_net x0 x1 y
        if {$rail_net eq $net_name && $x0 <= $x - $half && $x + $half <= $x1} {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr cuts
        }
      }
    }
  }
  set ::record(m5_bundle_straps) $straps
  puts "grid: $straps extra M5 straps in bundles over the macros, $cuts VIA45 cuts to their supply pins"
}

# PARTITION GRID

# M1 and M2 rails, M5 straps on the supply pattern and free-track M6 wires,
# with the supply pins on M6 where the wires cross the straps of their net.
# Macros join the M5 straps from their M4 pins.
proc partition_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width $::supply_m5_width -spacing [supply_spacing $::supply_m5_width] \
    -pitch $::supply_pitch -offset [supply_offset $::supply_m5_width] -starts_with POWER
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid macros -layers {M4 M5}

  pdngen
  add_macro_bundles fakeregfile_128x64 1.08
  check_supply_pattern M5
  add_m6_supply_wires 2 28
}

# CHIP M8 GRID

# Sign-off feeds the top where the chip's M8 straps cross its M7 straps. The
# chip has not given its grid yet, so we take horizontal M8 straps every
# 21.6 um for each net, VSS half a pitch above VDD. The settings carry it to
# the feed points and the strap analysis.
set chip_m8_pitch 21.6
set chip_m8_first {VDD 5.4 VSS 16.2}

proc record_chip_m8 {} {
  set ::record(chip_m8_pitch) $::chip_m8_pitch
  dict for {net y} $::chip_m8_first {
    set ::record(chip_m8_first_$net) $y
  }
}

# The first M8 row of a net at or beyond y, going up or down, in database units.
proc chip_m8_row {net y direction} {
  set pitch [dbu $::chip_m8_pitch]
  set first [dbu [dict get $::chip_m8_first $net]]
  set steps [expr {double($y - $first) / $pitch}]
  set index [expr {$direction > 0 ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$first + $index * $pitch}]
}

# M7 BUNDLES OVER THE PARTITIONS

# The top's M7 straps of each partition's bundles, found by query: every pin
# piece of a partition that no M7 strap of its net covers gets a strap at its
# centre over the partition's whole height and on to the nearest M8 row of
# its net beyond each edge, so that no bundle ends short of a feed.
proc add_partition_bundles {insts} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set half [expr {[dbu $::supply_m7_width] / 2}]
  set core [$block getCoreArea]
  set added 0
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set covered {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend covered [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
    foreach inst $insts {
      set box [$inst getBBox]
      lassign [$inst getLocation] origin_x origin_y
      set centres {}
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] eq "M6"} {
            dict set centres [expr {$origin_x + ([$geometry xMin] + [$geometry xMax]) / 2}] 1
          }
        }
      }
      foreach x [lsort -integer [dict keys $centres]] {
        set under 0
        foreach strap $covered {
          lassign $strap x0 x1 y0 y1
          if {$x0 <= $x && $x <= $x1 && $y0 <= [$box yMin] && [$box yMax] <= $y1} {
            set under 1
            break
          }
        }
        if {$under} {
          continue
        }
        set low [expr {max([$core yMin], [chip_m8_row $net_name [$box yMin] -1] - $half)}]
        set high [expr {min([$core yMax], [chip_m8_row $net_name [$box yMax] 1] + $half)}]
        odb::dbSBox_create $swire $m7 [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
        lappend covered [list [expr {$x - $half}] [expr {$x + $half}] $low $high]
        incr added
      }
    }
  }
  set ::record(m7_bundle_straps) $added
  puts "grid: $added M7 straps added over partition bundles"
}

# PARTITION SUPPLY CUTS

# VIA67 cuts from the M6 supply pins of each partition to the M7 straps of
# their net above. The two wires of a triple lie one track apart, closer than
# the V6 spacing allows for cuts side by side, so the cuts of the upper wire's
# pins stand half a cut pitch east of those of the lower one.
proc connect_partition_supplies {insts} {
  set block [ord::get_db_block]
  set via [[ord::get_db_tech] findVia VIA67]
  set pitch [dbu 0.156]
  set margin [dbu 0.06]
  set cuts 0
  set pieces 0
  set bare 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
    foreach inst $insts {
      if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is not placed R0"
      }
      lassign [$inst getLocation] origin_x origin_y
      set pins {}
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend pins [list [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}] \
              [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      }
      set pins [lsort -integer -index 2 $pins]
      set previous_y ""
      set shift 0
      foreach pin $pins {
        lassign $pin x0 x1 y
        if {$y ne $previous_y} {
          if {$previous_y ne "" && $y - $previous_y < [dbu 0.1]} {
            set shift [expr {$shift ? 0 : $pitch / 2}]
          } else {
            set shift 0
          }
          set previous_y $y
        }
        set before $cuts
        foreach strap $straps {
          lassign $strap strap_x0 strap_x1 strap_y0 strap_y1
          if {$y < $strap_y0 || $y > $strap_y1} {
            continue
          }
          set low [expr {max($x0, $strap_x0) + $margin}]
          set high [expr {min($x1, $strap_x1) - $margin}]
          for {set x [expr {$low + $shift}]} {$x <= $high} {incr x $pitch} {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr cuts
          }
        }
        incr pieces
        if {$cuts == $before} {
          incr bare
        }
      }
    }
  }
  set ::record(partition_supply_pieces) $pieces
  set ::record(partition_supply_pieces_bare) $bare
  puts "grid: $cuts cuts from $pieces partition supply pin pieces to M7, $bare pieces without a cut"
}
