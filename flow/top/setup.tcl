set design rob_top

# FLOORPLAN
set core_margin_x 1.296                 ;# 24 sites, a whole number of M5 pitches
set core_margin_y 2.16                  ;# 8 rows
set edge_strip 5.4                      ;# top rows between the core edge and any partition
set channel 11.52                       ;# between neighbouring banks, at most 12 um
set partition_step_x 0.576              ;# sites and M3, M5 and M7 tracks
set partition_step_y 0.192              ;# M4 tracks and the reserved M6 tracks
set partition_halo 1.08
set bank_master rob_bank
set tagger_master rob_tagger
set ingress_cells {u_ingress.* g_bank*u_arbiter.*}
set egress_cells {g_bank*u_egress.*}
set region_utilization 0.5              ;# sizes the egress strip

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.6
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
