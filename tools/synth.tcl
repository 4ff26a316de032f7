lassign $argv top folder constraints threads blackboxes
set sources [lrange $argv 5 end]
set_thread_count $threads
file mkdir $folder

# LIBRARIES
# Slow corner in three flavours. The register file's view is in ns and pF, so it comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Flops without a scan twin, latches and scan cells stay out, since scan is swapped in after the floorplan.
# The fractional drive strengths stay out as in the platform, which frees only its hold cells in layout.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    DHLx* DLLx* SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# WIRES
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# DESIGN
set boxes {}
foreach box $blackboxes { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes {*}$sources

# Registers keep their names and polarity, so sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Choices whose select powers up unknown keep the value on which both arms agree, as the RTL does,
# so a four-state simulation of the netlist shows no x that the RTL lacks.
set_design_rules -needed_arms
set_reset_inputs {rst_n ring_rst_n}

read_sdc -read_dir /opt/signoff $constraints

# Port budgets count from the mean clock arrival at the registers, so the depth of the tree must not
# count at the ports.
set_propagated_clock [all_clocks]

# BUILD
synthesize -effort high -stages $folder/stages

# REPORTS
report_results > $folder/results.txt
report_cell_usage > $folder/cells.txt
report_estimate > $folder/estimate.txt
report_checks -path_count 20 > $folder/paths.txt
write_register_record $folder/registers.tsv

write_netlist $folder/netlist.v
