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

read_db $out/2_place.odb
read_settings $out/2_place.settings
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $barred_cells

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 and
# above, so it is estimated as M5 (19 ohm/um).

set_wire_rc -clock -layer M5
source $flow/$level/clock.tcl
set_propagated_clock [all_clocks]
repair_clock_slew $clock_slew_target -placement
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean register arrival, which exists only now.

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LIMITS, SETUP AND HOLD

repair_limits $slew_margin
repair_setup

repair_hold $hold_margin

detailed_placement
check_placement -verbose

# REPORTS

estimate_parasitics -placement
set report $out/3_cts.rpt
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
} {
  tee -file $report -append -quiet $command
}
set figures [dict merge [timing_figures] [area_figures]]

write_db $out/3_cts.odb
write_def $out/3_cts.def

set figures [dict merge $figures [clock_skew_figures]]
write_summary $out/3_cts.summary $figures
write_settings $out/3_cts.settings
