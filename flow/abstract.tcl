set flow [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out $::env(PNR_OUT)

source $flow/libraries.tcl
source $flow/common.tcl
source $flow/$level/setup.tcl

read_db $out/6_final.odb
read_settings $out/6_final.settings

# LEF ABSTRACT
# M1 to M5 are closed over the whole block but for the pin ends at its edges.
# On M6 the free tracks are closed and the reserved tracks stay open to the
# top. The supply wires on free tracks are closed too, but for their pin
# pieces under the top's M7 straps.

proc lef_rect {out x0 y0 x1 y1} {
  puts $out [format "      RECT %.4f %.4f %.4f %.4f ;" \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc write_abstract {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set name [$block getName]
  set out [open $path w]
  puts $out "VERSION 5.8 ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out ""
  puts $out "MACRO $name"
  puts $out "  CLASS BLOCK ;"
  puts $out "  ORIGIN 0 0 ;"
  puts $out "  FOREIGN $name 0 0 ;"
  puts $out [format "  SIZE %.4f BY %.4f ;" [microns [$die xMax]] [microns [$die yMax]]]
  puts $out "  SYMMETRY X Y ;"

  # PINS
  set reach {}
  foreach bterm [lsort -command compare_names [$block getBTerms]] {
    set use [$bterm getSigType]
    if {$use eq "SIGNAL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
      set use CLOCK
    }
    puts $out "  PIN [$bterm getName]"
    puts $out "    DIRECTION [$bterm getIoType] ;"
    puts $out "    USE $use ;"
    foreach bpin [$bterm getBPins] {
      puts $out "    PORT"
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        puts $out "      LAYER [$layer getName] ;"
        lef_rect $out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        if {$use in {SIGNAL CLOCK}} {
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set depth [expr {min([$box xMax], [$die xMax] - [$box xMin])}]
          } else {
            set depth [expr {min([$box yMax], [$die yMax] - [$box yMin])}]
          }
          if {![dict exists $reach [$layer getName]] || [dict get $reach [$layer getName]] < $depth} {
            dict set reach [$layer getName] $depth
          }
        }
      }
      puts $out "    END"
    }
    puts $out "  END [$bterm getName]"
  }

  # OBSTRUCTIONS BELOW M6
  puts $out "  OBS"
  foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    set keep 0
    if {[dict exists $reach $layer_name]} {
      set keep [expr {[dict get $reach $layer_name] + 2 * [$layer getSpacing]}]
    }
    puts $out "    LAYER $layer_name ;"
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lef_rect $out $keep 0 [expr {[$die xMax] - $keep}] [$die yMax]
    } else {
      lef_rect $out 0 $keep [$die xMax] [expr {[$die yMax] - $keep}]
    }
  }

  # M6 FREE-TRACK BANDS
  set pitch [dbu $::record(m6_track_pitch)]
  set step [dbu $::record(m6_reserved_step)]
  set origin [dbu $::record(m6_reserved_origin)]
  set half [expr {[[$tech findLayer M6] getWidth] / 2}]
  set supply {}
  set pieces {}
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set supply [expr {($centre - $origin) / $step}] 1
        dict lappend pieces $centre [list [$box xMin] [$box xMax]]
      }
    }
  }
  puts $out "    LAYER M6 ;"
  for {set index 0} {$origin + ($index + 1) * $step <= [$die yMax]} {incr index} {
    set y [expr {$origin + $index * $step}]
    if {![dict exists $supply $index]} {
      lef_rect $out 0 [expr {$y + $pitch - $half}] [$die xMax] [expr {$y + 2 * $pitch + $half}]
      continue
    }
    # A band that carries supply wires: each free track is closed along its
    # whole length but for the pin pieces on it. The wires run on between the
    # pieces in the block's own drawing, so the top must not route there.
    foreach centre [list [expr {$y + $pitch}] [expr {$y + 2 * $pitch}]] {
      set x 0
      if {[dict exists $pieces $centre]} {
        foreach piece [lsort -integer -index 0 [dict get $pieces $centre]] {
          lassign $piece x0 x1
          if {$x0 > $x} {
            lef_rect $out $x [expr {$centre - $half}] $x0 [expr {$centre + $half}]
          }
          set x [expr {max($x, $x1)}]
        }
      }
      if {$x < [$die xMax]} {
        lef_rect $out $x [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]
      }
    }
  }
  puts $out "  END"
  puts $out "END $name"
  puts $out ""
  puts $out "END LIBRARY"
  close $out
}

write_abstract $out/$design.lef
