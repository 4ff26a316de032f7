set design rob_bank

# FLOORPLAN
set utilization 0.58
set growth 0.18                         ;# tree, hold and timing repair and taps, share of the netlist cell area
set core_margin_x 1.296                 ;# 24 sites, a whole number of M5 pitches
set core_margin_y 2.16                  ;# 8 rows, on the macro grid
set macro_step_x 0.432                  ;# sites and M5 tracks
set macro_step_y 2.16                   ;# rows and M4 tracks
set pin_track_offset 0.27               ;# slot macros five sites west, so no M5 track runs over their pins
set macro_master fakeregfile_128x64
set expected_macros *expected*
set slot_macros *slot*
set pin_band 21.6                       ;# west and east port stretches between macro stacks
set macro_halo 1.08
set pin_side_reserve 4.32
set pin_side_density 50

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustments {M2-M6 0.25 M3 0.1 M5 0.1} ;# the vertical layers carry most of the wire

# PLACEMENT
set place_density 0.62
set routability_target 0.9              ;# cells swell until routes fill 90% of the capacity

# SCAN
set sync_first_stage *stage1*
set max_chain_length 1000

# CLOCK TREE AND REPAIR
set clock_max_skew 60
set hold_margin 15                      ;# 5 ps more uncertainty later, 10 ps for routing and flat timing
set slew_margin 25                      ;# percent of 120 ps, for a later 90 ps limit on data nets
# A macro clock buffer is a copy of a tree buffer near its register file;
# a BUFx8 copy drove one register file's two clock pins at 107.5 ps at SS
# in sign-off, over the revision's 90 ps transition limit, which the
# revision's repair may not mend on the clock tree. The weaker copies take
# BUFx12, the drive of most others.
set macro_clock_min_drive 12

# The register files' pins stand 0.048 um apart on M4 at their edge. M5 stubs
# that the router dropped at the edge broke M5's end-of-line keep-out between
# neighbouring pins (3 to 24 left after the route stage's rounds, which
# sign-off's routing check fails); with M5 kept off a 0.2 um strip outside the
# pin edge the router reaches the pins on M4, and none is left.
set macro_pin_edge_keepout {M5 0.2}
