# PARTITIONS AND CELLS

set block [ord::get_db_block]
set banks {}
set tagger {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $bank_master {lappend banks $inst} \
    $tagger_master {lappend tagger $inst}
}
set banks [lsort -dictionary -command compare_inst_names $banks]
if {[llength $banks] != 4 || [llength $tagger] != 1} {
  error "expected four banks and one tagger, found [llength $banks] and [llength $tagger]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set tagger_width [microns [[$tagger getMaster] getWidth]]
set tagger_height [microns [[$tagger getMaster] getHeight]]

proc cells_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Synthesis leaves the logic between registers without module names, so a
# region also takes every cell whose nets reach cells of that region alone.
proc grow_regions {seeds} {
  set owner $seeds
  for {set pass 0} {$pass < 12} {incr pass} {
    set grown 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $owner $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set regions {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $owner $neighbour]} {
            dict set regions [dict get $owner $neighbour] 1
          }
        }
      }
      if {[dict size $regions] == 1} {
        dict set owner $inst [lindex [dict keys $regions] 0]
        incr grown
      }
    }
    if {$grown == 0} {
      break
    }
  }
  return $owner
}

# OUTLINE
# The banks stand in a row between the south strip and an edge strip and set
# the height, and the die is twice as wide as high. The south strip is wider,
# because the ring and scan wires between bank pins and the release buses
# run along it. The egress strip gets the room that its cells
# need at the region utilization, and the west column takes the rest for the
# tagger and the ingress.

set bank_y [snap_up [expr {$core_margin_y + $south_strip}] $partition_step_y]
set core_height [snap_up [expr {$bank_y + $bank_height + $edge_strip - $core_margin_y}] $row_height]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_width [expr {2 * $die_height}]
set core_width [snap_down [expr {$die_width - 2 * $core_margin_x}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]

set seeds {}
foreach inst [cells_matching $ingress_cells] {
  dict set seeds $inst ingress
}
foreach inst [cells_matching $egress_cells] {
  dict set seeds $inst egress
}
set members {ingress {} egress {}}
dict for {inst region} [grow_regions $seeds] {
  dict lappend members $region $inst
}
set ingress [dict get $members ingress]
set egress [dict get $members egress]
set egress_width [expr {max(2 * $edge_strip, [cell_area $egress] / $region_utilization / $core_height)}]

# Banks stand a whole number of supply pitches apart, so the channel is the
# widest that this leaves under its setting. Rounded up instead, it grew past
# 16 um and took the room of the egress strip.
set bank_step [snap_down [expr {$bank_width + $channel}] $supply_pitch]
set channel [expr {$bank_step - $bank_width}]
set banks_width [expr {3 * $bank_step + $bank_width}]
set bank_x [snap_down [expr {$core_right - $egress_width - $edge_strip - $banks_width}] $supply_pitch]
set tagger_x [snap_up [expr {$core_left + $edge_strip}] $supply_pitch]
set tagger_y [snap_down [expr {$core_top - $edge_strip - $tagger_height}] $partition_step_y]
if {$tagger_x + $tagger_width + $channel > $bank_x} {
  error "the tagger does not fit west of the banks"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

lassign [netlist_areas] cell_area macro_area
puts [format "outline: die %.3f x %.3f um, own cells %.1f um2, ingress %.1f um2, egress %.1f um2" \
  $die_width $die_height $cell_area [cell_area $ingress] [cell_area $egress]]
set ::record(netlist_cell_area) $cell_area
set ::record(edge_strip) $edge_strip
set ::record(channel) $channel
set ::record(macro_halo) $partition_halo

# PARTITIONS
# Partition origins sit on the M6 track grid, so their reserved tracks fall on
# the top's own tracks, and on whole supply pitches in x, so their M5 straps
# stand under the top's M7 straps of their net.

set x $bank_x
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation R0 -exact
  $bank setPlacementStatus FIRM
  set x [expr {$x + $bank_step}]
}
place_macro -macro_name [$tagger getName] -location [list $tagger_x $tagger_y] -orientation R0 -exact
$tagger setPlacementStatus FIRM

# REGIONS
# The ingress keeps to the west column below the tagger and the egress to the
# east strip, so the channels between banks stay free for buffers.

proc add_region {name box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  $region setRegionType INCLUSIVE
  return $region
}
set bank_right [microns [[[lindex $banks end] getBBox] xMax]]
set ingress_region [add_region ingress [list $core_left $core_bottom [expr {$bank_x - $partition_halo}] [expr {$tagger_y - $partition_halo}]]]
set egress_region [add_region egress [list [expr {$bank_right + $partition_halo}] $core_bottom $core_right $core_top]]
foreach inst $ingress {
  $ingress_region addInst $inst
}
foreach inst $egress {
  $egress_region addInst $inst
}
puts "regions: [llength [$ingress_region getRegionInsts]] cells in the ingress, [llength [$egress_region getRegionInsts]] in the egress"

# STAGE REGISTERS IN THE CHANNELS
# Each bank's crossbar stage stands in the channel west of the bank and its
# release stage in the channel east of it, level with the bank's port band.
# Left free, the placer pulled them toward the ingress and their buses ran
# along the strip under the banks. These fences hold through the whole global
# placement. The cell that drives each stage register's D pin (the hold
# multiplexer of a register with an enable) joins its fence: left out, it was
# placed up to 52 um along the 7.3 um channel from its register, the loops
# filled the channel's tracks, routes into the port band detoured round the
# channel, and the top ended routing at -75.7 ps; fenced, +11.8 ps.

proc port_band {master patterns margin} {
  set low 1e18
  set high -1e18
  foreach mterm [$master getMTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$mterm getName]]} {
        set box [$mterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      }
    }
  }
  return [list [expr {[microns $low] - $margin}] [expr {[microns $high] + $margin}]]
}

# The cells that drive the D pins of the given registers, taken out of any
# region they stand in; registers and partitions excepted.
proc d_drivers {insts} {
  set found {}
  foreach inst $insts {
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$d getNet]]
    if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
      continue
    }
    set region [$driver getRegion]
    if {$region ne "NULL"} {
      $region removeInst $driver
    }
    lappend found $driver
  }
  puts "regions: [llength $found] cells that drive stage registers join them"
  return $found
}

set fences {}
set index 0
foreach bank $banks {
  set box [$bank getBBox]
  set bank_left [microns [$box xMin]]
  set bank_right_edge [microns [$box xMax]]
  set bottom [microns [$box yMin]]
  lassign [port_band [$bank getMaster] {fp_*} $stage_reach] low high
  set crossbar [add_region crossbar_stage_$index [list [expr {$bank_left - $channel + $partition_halo}] \
    [expr {$bottom + $low}] [expr {$bank_left - $partition_halo}] [expr {$bottom + $high}]]]
  set stage_cells [cells_matching [list "g_bank\\\[$index\\\].u_crossbar_stage.*"]]
  foreach inst $stage_cells {
    $crossbar addInst $inst
  }
  foreach inst [d_drivers $stage_cells] {
    $crossbar addInst $inst
  }
  lappend fences crossbar_stage_$index
  puts "regions: bank $index crossbar stage [llength [$crossbar getRegionInsts]] cells"

  # The last bank's release stage stays in the egress strip.
  if {$index < [llength $banks] - 1} {
    lassign [port_band [$bank getMaster] {enq_*} $stage_reach] low high
    set release [add_region release_stage_$index [list [expr {$bank_right_edge + $partition_halo}] \
      [expr {$bottom + $low}] [expr {$bank_right_edge + $channel - $partition_halo}] [expr {$bottom + $high}]]]
    set stage_cells [cells_matching [list "g_bank\\\[$index\\\].u_release_stage.*"]]
    foreach inst $stage_cells {
      $release addInst $inst
    }
    foreach inst [d_drivers $stage_cells] {
      $release addInst $inst
    }
    lappend fences release_stage_$index
    puts "regions: bank $index release stage [llength [$release getRegionInsts]] cells"
  }
  incr index
}
set ::record(fences) $fences

# The strips above and below the bank row are kept sparse during placement.
# Logic placed there drew its wires along a strip 5 um high, past the row.
set ::record(sparse_strips) [list \
  [list $bank_x $core_bottom $bank_right [expr {$bank_y - $partition_halo}]] \
  [list $bank_x [expr {$bank_y + $bank_height + $partition_halo}] $bank_right $core_top]]

# ROWS AND TAPS

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# PINS
# Tag ports stand above the tagger, each lane over the tagger's own pins of
# that lane. Descriptor ports face the ingress, releases the egress strip, and
# clocks, resets, ring and scan run along the south edge.

proc master_pin_span {inst ports} {
  set low 1e9
  set high -1e9
  set origin [lindex [$inst getLocation] 0]
  foreach port $ports {
    set mterm [[$inst getMaster] findMTerm $port]
    set box [$mterm getBBox]
    set low [expr {min($low, $origin + [$box xMin])}]
    set high [expr {max($high, $origin + [$box xMax])}]
  }
  return [list [microns $low] [microns $high]]
}

# The tagger returns a 10-bit bucket a lane, and the top adds the lane number.
for {set lane 0} {$lane < 4} {incr lane} {
  set shared [concat \
    [lane_bits tag_req_key $lane 128] [lane_bits tag_req_valid $lane 1] [lane_bits tag_rsp_valid $lane 1] \
    [lane_bits tag_rsp_tag $lane 12]]
  set ports [concat $shared [lane_bits tag_rsp_bucket $lane 12]]
  set tagger_pins [concat $shared [lane_bits tag_rsp_bucket $lane 10]]
  pins_on_side north $ports [master_pin_span $tagger $tagger_pins]
}
pins_on_side west {fp_*} [list $core_bottom [expr {$tagger_y - $partition_halo}]]
pins_on_side east {enq_*} [list $bank_y [expr {$bank_y + $bank_height}]]
pins_on_side south {clk ring_clk rst_n ring_rst_n scan_* ring_*}
place_pins -hor_layers M4 -ver_layers M5

# POWER GRID
# Rails and M5 and M6 straps over the top's own rows, M7 straps over the whole
# die, both on the supply pattern of the partitions, and cuts from each
# partition's M6 supply pins up to the M7 straps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $supply_m5_width -spacing [supply_spacing $supply_m5_width] \
  -pitch $supply_pitch -offset [supply_offset $supply_m5_width] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $supply_m7_width -spacing [supply_spacing $supply_m7_width] \
  -pitch $supply_pitch -offset [supply_offset $supply_m7_width] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

pdngen
record_chip_m8
add_partition_bundles [concat $banks [list $tagger]]
check_supply_pattern M5
check_supply_pattern M7
connect_partition_supplies [concat $banks [list $tagger]]
