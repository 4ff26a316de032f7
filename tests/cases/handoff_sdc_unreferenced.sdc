# Refusal case of make check-handoff-sdc: the bank's functional SDC standing alone, but with
# every port budget counted from its clock's edge, as the helper's at_mean_arrival gives it
# before the clock tree is built. It reads cleanly; the check must find the ports' slacks
# moved by the mean clock arrival.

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
# The register file has a typical timing view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DESIGN RULES
set_max_transition 120 [current_design]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
set_propagated_clock [all_clocks]

# CROSSBAR, CREDITS AND RESET IN
set core_inputs [get_ports {fp_valid fp_desc* fp_bucket* fp_tag* enq_credit rst_n}]
set_input_delay -clock clk -max 550 $core_inputs
set_input_delay -clock clk -min 0 $core_inputs

# RELEASES AND CREDITS OUT
set core_outputs [get_ports {enq_valid enq_desc* enq_status* fp_credit}]
set_output_delay -clock clk -max 550 $core_outputs
set_output_delay -clock clk -min 0 $core_outputs

# RING
# Neighbouring ring nodes share the cycle, less 200 ps for the wire that the top runs between them.
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay -clock ring_clk -max 5100 $ring_inputs
set_input_delay -clock ring_clk -min 0 $ring_inputs
set_output_delay -clock ring_clk -max 5100 $ring_outputs
set_output_delay -clock ring_clk -min 0 $ring_outputs

# SCAN
# Scan ports pass straight through the top to its own scan ports, which get half of their clock period
# outside the block. The top keeps 100 ps of it for its wires. Chain 9 is the ring_clk chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay -clock clk -max 525 $core_scan_in
set_input_delay -clock clk -min 0 $core_scan_in
set_output_delay -clock clk -max 525 $core_scan_out
set_output_delay -clock clk -min 0 $core_scan_out
set_input_delay -clock ring_clk -max 5100 [get_ports {scan_in[9]}]
set_input_delay -clock ring_clk -min 0 [get_ports {scan_in[9]}]
set_output_delay -clock ring_clk -max 5100 [get_ports {scan_out[9]}]
set_output_delay -clock ring_clk -min 0 [get_ports {scan_out[9]}]

# CLOCK CROSSINGS
# The ring node's handshake crosses between clk and ring_clk through two-flop synchronizers, and its held words
# stay still while the synchronized control is in flight. Bound those paths to one core period and leave hold untimed.
set_max_delay 851 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 851 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
