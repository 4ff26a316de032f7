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

read_db $out/3_cts.odb
read_settings $out/3_cts.settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
dict for {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {$level eq "top"} {
  keep_tracks_over_blocks M6 $::record(macro_halo)
}
set_dont_use $barred_cells

# GLOBAL ROUTE
# The congestion report is written only where there is congestion, so an old
# one is removed first.

file delete $out/4_groute.congestion.rpt
global_route -allow_congestion -congestion_report_file $out/4_groute.congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTED ESTIMATES

global_route -start_incremental
repair_clock_slew $clock_slew_target -global_routing
repair_limits $slew_margin
repair_setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# A fresh route clears the overflow that the incremental updates leave. What
# overflow stays sits on a few gcell edges among dense gates, whose cells are
# then spread a little before the next route.
file delete $out/4_groute.congestion.rpt
set overflow [route_globally -allow_congestion -congestion_report_file $out/4_groute.congestion.rpt]
for {set round 0} {$overflow > 0 && $round < 3} {incr round} {
  set spread [spread_congested_cells [congested_edges $out/4_groute.congestion.rpt] 1.0 2]
  puts "congestion: $overflow tracks over, $spread cells spread"
  file delete $out/4_groute.congestion.rpt
  set overflow [route_globally -allow_congestion -congestion_report_file $out/4_groute.congestion.rpt]
}
estimate_parasitics -global_routing

# ANTENNAS
# The kit has no diode cell, so violations are repaired by bridges to a
# higher layer.

set antennas [check_antennas -report_file $out/4_groute.antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $out/4_groute.antenna.rpt]
}

# REPORTS

set report $out/4_groute.rpt
file delete $report
foreach command {
  report_design_area
  report_cell_usage
  {report_checks -path_delay max -scenes ss -group_path_count 10 -format end}
  {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}
  {report_checks -path_delay min -scenes ss -group_path_count 10 -format end}
  {report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1}
} {
  tee -file $report -append -quiet $command
}
set within_capacity [route_edges_have_free_tracks]
set figures [dict merge [timing_figures] [area_figures] \
  [dict create overflow $overflow overflow_within_capacity $within_capacity antenna_violations $antennas]]

write_db $out/4_groute.odb
write_def $out/4_groute.def

set figures [dict merge $figures [clock_skew_figures]]
write_summary $out/4_groute.summary $figures
write_settings $out/4_groute.settings

# Detailed routing starts only from a global route whose every gcell edge
# stays within its full capacity. Tracks over the derated capacity are
# recorded in the summary and left to the detailed router.
if {$overflow > 0 && !$within_capacity} {
  error "global route ends $overflow tracks over the adjusted capacity, on edges with no free track"
}
if {$overflow > 0} {
  puts "groute: $overflow tracks over the derated capacity, every such edge within its full capacity"
}
