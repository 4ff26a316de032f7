set flow [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out $::env(PNR_OUT)

source $flow/libraries.tcl
source $flow/$level/setup.tcl

read_db $out/6_final.odb

# TOP ABSTRACT
# Every layer that the top uses is closed over the die but for its pins.

write_abstract_lef -bloat_occupied_layers $out/rob_top.lef
