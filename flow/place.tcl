set flow [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out $::env(PNR_OUT)

source $flow/libraries.tcl
source $flow/common.tcl
source $flow/scan.tcl
source $flow/$level/setup.tcl

# DESIGN

read_db $out/1_floorplan.odb
read_settings $out/1_floorplan.settings
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
dict for {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {$level eq "top"} {
  keep_tracks_over_blocks M6 $::record(macro_halo)
}

set_dont_use $barred_cells

# FIRST PLACEMENT, SCAN STITCH

global_placement -density $place_density -skip_io
if {![info exists scan_chains]} {
  set scan_chains [partition_scan_chains]
}
stitch_scan_chains $scan_chains $sync_first_stage $max_chain_length

# Regions shape the first placement only. Kept, they also shut out the
# buffers that timing-driven placement adds on their nets, which then land
# across a partition. Fences of a few registers hold through the timing-driven
# placement and go before legalization.
if {![info exists ::record(fences)]} {
  set ::record(fences) {}
}
foreach region [[ord::get_db_block] getRegions] {
  if {[$region getName] ni $::record(fences)} {
    odb::dbRegion_destroy $region
  }
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, scan_en included.

unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# TIMING-DRIVEN PLACEMENT

set sparse_blockages [reserve_pin_side $macro_master $pin_side_reserve $pin_side_density]
if {[info exists ::record(sparse_strips)]} {
  foreach strip $::record(sparse_strips) {
    lappend sparse_blockages [create_blockage -region $strip -max_density $strip_density]
  }
}
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place \
  -routability_target_rc_metric $routability_target
foreach blockage $sparse_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement

repair_limits $slew_margin
detailed_placement
check_placement -verbose

# REPORTS

estimate_parasitics -placement
set report $out/2_place.rpt
file delete $report
foreach command {
  report_design_area
  report_cell_usage
  report_tns
  report_wns
  {report_checks -path_delay max -group_path_count 10 -format end}
  {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
  {report_net scan_en}
} {
  tee -file $report -append -quiet $command
}

write_settings $out/2_place.settings
write_db $out/2_place.odb
write_def $out/2_place.def
