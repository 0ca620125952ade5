tb/models/fakeregfile_128x64.sv
tb/scan_shift_tb.sv
