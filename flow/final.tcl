set flow [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out $::env(PNR_OUT)
set corners {ss ff}

source $flow/libraries.tcl
source $flow/common.tcl
source $flow/reports.tcl
source $::env(PNR_HOOKS)
source $flow/$level/setup.tcl

# DESIGN

read_db $out/5_route.odb
read_settings $out/5_route.settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ROUTING LEFT WITH VIOLATIONS
# The route stage routes the nets of each violation again. Where the same
# violation stands after its rounds (two neighbouring macro pins of the bank,
# whose accesses the router chose the same way each time), the wires of every
# net with a pin within a micron of it are taken off as well, so that the
# router can reach those pins on other tracks.

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
set left [route_violation_boxes $out/5_route.drc.rpt]
for {set round 0} {[llength $left] > 0 && $round < 2} {incr round} {
  set block [ord::get_db_block]
  set names [route_violation_nets $out/[expr {$round == 0 ? "5_route" : "6_final.route"}].drc.rpt]
  foreach box $left {
    lassign $box x0 y0 x1 y1
    set window [list [dbu [expr {$x0 - 1.0}]] [dbu [expr {$y0 - 1.0}]] [dbu [expr {$x1 + 1.0}]] [dbu [expr {$y1 + 1.0}]]]
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst_box xMax] < [lindex $window 0] || [$inst_box xMin] > [lindex $window 2]
          || [$inst_box yMax] < [lindex $window 1] || [$inst_box yMin] > [lindex $window 3]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin_box [$iterm getBBox]
        if {[$pin_box xMax] < [lindex $window 0] || [$pin_box xMin] > [lindex $window 2]
            || [$pin_box yMax] < [lindex $window 1] || [$pin_box yMin] > [lindex $window 3]} {
          continue
        }
        if {[$net getName] ni $names} {
          lappend names [$net getName]
        }
      }
    }
  }
  global_route -start_incremental
  set stripped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  global_route -end_incremental
  puts "final: round [expr {$round + 1}], [llength $left] violations left by routing, wires of $stripped nets near them routed again"
  file delete $out/6_final.route.drc.rpt
  detailed_route -output_drc $out/6_final.route.drc.rpt {*}$route_options
  set left [route_violation_boxes $out/6_final.route.drc.rpt]
}

# FILL
# Plain fillers only: decap cells put after routing can break spacing to
# the wires.

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# CHECKS OF THE ROUTED LAYOUT

file delete $out/6_final.drc.rpt
drt::check_drc -output_file $out/6_final.drc.rpt
set violations [route_violations $out/6_final.drc.rpt]
set antennas [check_antennas -report_file $out/6_final.antenna.rpt]

# Every supply shape must reach the rest of its net, and no instance may
# share its name with a net, which netlist and SPEF readers take for one.

set grid_faults {}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -dont_require_terminals}]} {
    lappend grid_faults $net_name
  }
}
set block [ord::get_db_block]
set net_names {}
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set name_clashes {}
foreach inst [$block getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    lappend name_clashes [$inst getName]
  }
}

write_db $out/6_final.odb
write_def $out/6_final.def

# EXTRACTION
# Extraction also checks the wiring: it stops on an open or a short.

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef

# REPORTS

set report $out/6_final.rpt
file delete $report
foreach command {
  report_design_area
  report_cell_usage
  {report_clock_skew -scenes ss}
  {report_clock_skew -hold -scenes ff}
  {report_checks -path_delay max -scenes ss -group_path_count 10 -format end}
  {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}
  {report_checks -path_delay min -scenes ss -group_path_count 10 -format end}
  {report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append -quiet $command
}
set figures [dict merge [timing_figures] [area_figures] \
  [dict create router_violations $violations antenna_violations $antennas]]
set figures [dict merge $figures [clock_skew_figures] \
  [dict create grid_faults [llength $grid_faults] name_clashes [llength $name_clashes]]]
write_summary $out/6_final.summary $figures
write_settings $out/6_final.settings

if {[llength $grid_faults] > 0} {
  error "supply shapes cut off on $grid_faults"
}
if {[llength $name_clashes] > 0} {
  error "[llength $name_clashes] instances share a net's name: [lrange $name_clashes 0 4]"
}
