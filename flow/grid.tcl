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
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $layer [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]
          $pin setPlacementStatus FIRM
          foreach x $cuts {
            odb::dbSBox_create $swire $via $x $y STRIPE
          }
          incr wires
        }
      }
    }
  }
  set ::record(m6_supply_wires) $wires
  puts "grid: $wires M6 supply wires, $skipped left out for want of a strap below"
}

# PARTITION GRID

# M1 and M2 rails, M5 straps and free-track M6 wires, with the supply pins on
# M6. Macros join the M5 straps from their M4 pins.
proc partition_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -snap_to_grid
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid macros -layers {M4 M5}

  pdngen
  add_m6_supply_wires 2 28
}

# PARTITION SUPPLY CUTS

# VIA67 cuts from the M6 supply pins of each partition to the M7 straps of
# their net above. The two pins of a triple lie one track apart, closer than
# the V6 spacing allows for cuts side by side, so the cuts of the upper pin
# stand half a cut pitch east of those of the lower one.
proc connect_partition_supplies {insts} {
  set block [ord::get_db_block]
  set via [[ord::get_db_tech] findVia VIA67]
  set pitch [dbu 0.156]
  set margin [dbu 0.06]
  set cuts 0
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
        if {$previous_y ne "" && $y - $previous_y < [dbu 0.1]} {
          set shift [expr {$shift ? 0 : $pitch / 2}]
        } else {
          set shift 0
        }
        set previous_y $y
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
      }
    }
  }
  puts "grid: $cuts cuts from partition supply pins to M7"
}
