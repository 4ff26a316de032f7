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
