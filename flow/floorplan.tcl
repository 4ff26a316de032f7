set flow [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out $::env(PNR_OUT)

source $flow/libraries.tcl
source $flow/common.tcl
source $flow/grid.tcl
source $flow/scan.tcl
source $flow/$level/setup.tcl

# NETLIST

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl

# OUTLINE, MACROS, PINS AND GRID

source $flow/$level/floorplan.tcl

# SCAN FLOPS

swap_scan_flops scan_en

# RESULTS

set ::record(level) $level
set ::record(design) $design
set ::record(max_routing_layer) $max_routing_layer
write_settings $out/1_floorplan.settings
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
