set flow [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out $::env(PNR_OUT)
set corners $::env(VIEW_CORNER)

source $flow/libraries.tcl
source $flow/common.tcl
source $flow/$level/setup.tcl

read_db $out/6_final.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# The model would count the driving cell of the clock port into every arc,
# which the top already times through its own tree.

set sdc_in [open $::env(SDC)]
set sdc_path $out/$design.$corners.sdc
set sdc_out [open $sdc_path w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

# TIMING VIEW

write_timing_model -library_name ${design}_$corners $out/$design.$corners.lib
