# CLOCKS
create_clock -name clk -period 851 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# MODE
# Scan shift is off in functional mode, so clock gates and scan cells take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_transition 120 [current_design]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# WEST
set fp_inputs [get_ports {fp_valid* fp_desc* fp_bucket* fp_tag*}]
set fp_outputs [get_ports {fp_credit* fp_link_up}]
set_input_delay {*}$core -max 465 $fp_inputs
set_input_delay {*}$core -min 0 $fp_inputs
set_output_delay {*}$core -max 426 $fp_outputs
set_output_delay {*}$core -min 0 $fp_outputs

# EAST
set enq_inputs [get_ports {enq_ready*}]
set enq_outputs [get_ports {enq_valid* enq_desc* enq_status*}]
set_input_delay {*}$core -max 340 $enq_inputs
set_input_delay {*}$core -min 0 $enq_inputs
set_output_delay {*}$core -max 551 $enq_outputs
set_output_delay {*}$core -min 0 $enq_outputs

# NORTH
set tag_inputs [get_ports {tag_req_valid* tag_req_key*}]
set tag_outputs [get_ports {tag_rsp_valid* tag_rsp_bucket* tag_rsp_tag*}]
set_input_delay {*}$core -max 340 $tag_inputs
set_input_delay {*}$core -min 0 $tag_inputs
set_output_delay {*}$core -max 466 $tag_outputs
set_output_delay {*}$core -min 0 $tag_outputs

# SOUTH RING
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN
# Scan ports carry data only in shift mode, whose SDC gives them their budgets. Here they keep a bound of one
# period less 10 ps outside the block (the sign-off check takes no budget of zero), since the tagger's chain
# ends lie 270 um from the south edge.
# Chains 19, 29, 39, 49, 59 and 65 are the ring_clk chains of the top, the banks and the tagger.
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 66} {incr chain} {
    if {$chain in {19 29 39 49 59 65}} {
        lappend ring_scan_in scan_in\[$chain\]
        lappend ring_scan_out scan_out\[$chain\]
    } else {
        lappend core_scan_in scan_in\[$chain\]
        lappend core_scan_out scan_out\[$chain\]
    }
}
set_input_delay {*}$core -max 10 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 10 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 5000 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 5000 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n are asynchronous and reach only the two-flop synchronizers of their own domains.
# Bound them to one core period and leave hold untimed.
set_max_delay 851 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The ring node's handshake crosses between clk and ring_clk through two-flop synchronizers, and its held words
# stay still while the synchronized control is in flight. Bound those paths to one core period and leave hold untimed.
set_max_delay 851 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 851 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
