tb/rob_reference_pkg.sv
tb/rob_tb.sv
