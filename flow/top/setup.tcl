set design rob_top

# FLOORPLAN
set core_margin_x 1.296                 ;# 24 sites, a whole number of M5 pitches
set core_margin_y 2.16                  ;# 8 rows
set edge_strip 5.4                      ;# top rows between the core edge and any partition
set south_strip 16.2                    ;# under the bank row, where the ring, scan and release wires run
set channel 11.52                       ;# between neighbouring banks at most, on the supply pitch
set partition_step_x 0.576              ;# sites and M3, M5 and M7 tracks
set partition_step_y 0.192              ;# M4 tracks and the reserved M6 tracks
set partition_halo 1.08
set bank_master rob_bank
set tagger_master rob_tagger
set ingress_cells {u_ingress.* g_bank*u_arbiter.* u_registers.* u_core_reset.* u_ring_reset.*}
set egress_cells {g_bank*u_egress.* u_ring_output.*}
set region_utilization 0.5              ;# sizes the egress strip
set strip_density 20                    ;# percent, above and below the bank row
set stage_reach 20                      ;# stage fences reach this far past a bank's port band

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustments {M2-M7 0.25}

# PLACEMENT
set place_density 0.5                   ;# at 0.6 the ingress and egress kept 2 to 7 tracks over
set routability_target 0.9              ;# cells swell until routes fill 90% of the capacity
set macro_master fakeregfile_128x64     ;# none at this level
set pin_side_reserve 4.32
set pin_side_density 50

# SCAN
set scan_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend scan_chains [list $chain clk]
}
lappend scan_chains {19 ring_clk}
set sync_first_stage *stage1*
set max_chain_length 1000

# CLOCK TREE AND REPAIR
set clock_max_skew 30                    ;# routing adds up to 30 ps over 488 um
set hold_margin 15                      ;# 5 ps more uncertainty later, 10 ps for routing and flat timing
set setup_margin 12                     ;# flat timing reads output ports 9 ps worse, sign-off 2 ps
set eco_revision_swaps 1                 ;# the revision's hold repair took setup from +11.2 to +1.5 ps
set eco_swap_margin 30                   ;# sign-off read the fp_* inputs 15 ps worse than the flow (its reference register 21 ps later)
set eco_revision_hold_margin 4          ;# sign-off reads the fp_* inputs' hold within 1 ps of the repair stage; 8 ps cost them their setup
set eco_partition_hold_allowance 35     ;# flat timing reads hold of paths from a partition 30 to 35 ps worse
# Flat timing read setup on tag_rsp_bucket[2] at -18.5 ps where the repair
# stage read +15.1 ps: the top's own reference register shares 35 ps of
# clock path with the tagger's clock pin, which the flat reference, a bank
# register, does not. On the enq_desc outputs flat timing read -6.5 ps where
# the repair stage read +4.4 ps (10.9 ps worse).
set eco_flat_setup_offsets {tag_rsp_* 35 enq_* 12}
set slew_margin 25                      ;# percent of 120 ps, for a later 90 ps limit on data nets
# The base repair can put a delay cell ahead of the output buffer of each
# port in port_delay_outputs (with port_delay_cell and port_delay_min_slack).
# It is off: with the cells on the tag_rsp_* outputs, flat timing read their
# hold at +47 ps or more at FF and their setup at -23 ps at SS, since the
# tagger's response registers are no longer clocked ahead of the banks'.
