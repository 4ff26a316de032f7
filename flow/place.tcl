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
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Flops stay on the scan twins, and the kit's clock gates and level-triggered
# cells are kept out of repairs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG* DHL* DLL* *ASRHQN*}

# FIRST PLACEMENT, SCAN STITCH

global_placement -density $place_density -skip_io
if {![info exists scan_chains]} {
  set scan_chains [partition_scan_chains]
}
stitch_scan_chains $scan_chains $sync_first_stage $max_chain_length

# Regions shape the first placement only. Kept, they also shut out the
# buffers that timing-driven placement adds on their nets, which then land
# across a partition.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# TIMING-DRIVEN PLACEMENT

set pin_side_blockages [reserve_pin_side $macro_master $pin_side_reserve $pin_side_density]
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place
foreach blockage $pin_side_blockages {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement

# The functional constraints hold scan_en at 0, and repairs leave a net under
# case analysis unbuffered, so the case is lifted while scan_en gets its tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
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
