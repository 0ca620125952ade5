rtl/spmv_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_128x64.sv
rtl/fp32_mul.sv
rtl/fp32_add.sv
rtl/ring_node.sv
rtl/xwin_loader.sv
rtl/beat_entry.sv
rtl/lane.sv
rtl/crossbar.sv
rtl/conflict_queue.sv
rtl/row_bank.sv
rtl/drain.sv
rtl/spmv_engine.sv
tb/models/fakeregfile_128x64.sv
tb/xcheck_tb.sv
