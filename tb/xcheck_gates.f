tb/models/fakeregfile_128x64.sv
tb/xcheck_tb.sv
