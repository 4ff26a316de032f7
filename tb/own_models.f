tb/models/fakeregfile_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
