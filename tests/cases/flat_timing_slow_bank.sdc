# Bank 0 a third slower on every cell, its clock tree included.
set_timing_derate -early 1.33 -cell_delay [get_cells u_bank0/*]
set_timing_derate -late 1.4 -cell_delay [get_cells u_bank0/*]
