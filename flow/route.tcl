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

read_db $out/4_groute.odb
read_settings $out/4_groute.settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# DETAILED ROUTE

set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
# A level may keep a layer off the macros' pin edges (macro_pin_edge_keepout:
# layer and width), so that the router reaches the pins on the pin layer.
if {[info exists macro_pin_edge_keepout]} {
  lassign $macro_pin_edge_keepout keepout_layer keepout_width
  puts "route: [keep_layer_off_pin_edges $macro_master $keepout_layer $keepout_width] $keepout_layer strips on the macros' pin edges"
}

file delete $out/5_route.drc.rpt
detailed_route -output_drc $out/5_route.drc.rpt {*}$route_options

# REPAIR ON EXTRACTED WIRES
# Extracted clock wires differ most from the estimates, so hold and setup are
# repaired once more. Cells that this adds or resizes are routed in an
# incremental pass, and the whole design is extracted again.

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.first.spef
read_spef $out/5_route.first.spef
set before [timing_figures]
global_route -start_incremental
trim_delay_cells $hold_margin
repair_limits $slew_margin
repair_setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
file delete $out/5_route.drc.rpt
detailed_route -output_drc $out/5_route.drc.rpt {*}$route_options
set violations [route_violations $out/5_route.drc.rpt]

# A further call starts from the wires left and often opens the last knots.
# Violations that the router's own passes leave are routed again from
# scratch: the wires of the signal nets that the report names are taken off
# and the nets routed anew, globally and then in detail.
for {set round 0} {$violations > 0 && $round < 3} {incr round} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set stripped 0
  foreach name [route_violation_nets $out/5_route.drc.rpt] {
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
  puts "route: round [expr {$round + 1}], $violations violations, wires of $stripped nets routed again"
  file delete $out/5_route.drc.rpt
  detailed_route -output_drc $out/5_route.drc.rpt {*}$route_options
  set violations [route_violations $out/5_route.drc.rpt]
}
set antennas [check_antennas -report_file $out/5_route.antenna.rpt]

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/5_route.odb
write_def $out/5_route.def

# TIMING ON EXTRACTED WIRES

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
read_spef $out/5_route.spef
set report $out/5_route.rpt
file delete $report
foreach command {
  report_design_area
  {report_checks -path_delay max -scenes ss -group_path_count 10 -format end}
  {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}
  {report_checks -path_delay min -scenes ss -group_path_count 10 -format end}
  {report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1}
} {
  tee -file $report -append -quiet $command
}
dict for {name value} $before {
  dict set figures first_route_$name $value
}
set figures [dict merge $figures [timing_figures] [area_figures] \
  [dict create router_violations $violations antenna_violations $antennas] [clock_skew_figures]]
write_summary $out/5_route.summary $figures
write_settings $out/5_route.settings
