name,figure,value
spmv_engine,bench_latency_cycles,12
spmv_engine,bench_products_per_cycle,3.352
spmv_engine,bench_queue_depth,8
spmv_engine,cell_area_um2,5203.05
spmv_engine,core_area_um2,12623.4
spmv_engine,die_area_um2,13669.6
spmv_engine,excepted_endpoints,212
spmv_engine,exceptions,12
spmv_engine,hold_slack_ns,0.011632
spmv_engine,max_delays_ns,1.176
spmv_engine,period_ns,1.176
spmv_engine,power_mw,70.8188
spmv_engine,setup_slack_ns,0.054292
spmv_engine,synth_cells,30250
spmv_engine,throughput_margin,0.752
spmv_engine,timed_endpoints,25467
spmv_engine,wire_length_um,208865
spmv_engine_1200mhz,bench_latency_cycles,12
spmv_engine_1200mhz,bench_products_per_cycle,3.357
spmv_engine_1200mhz,bench_queue_depth,8
spmv_engine_1200mhz,cell_area_um2,5806.7
spmv_engine_1200mhz,core_area_um2,12623.4
spmv_engine_1200mhz,die_area_um2,13669.6
spmv_engine_1200mhz,excepted_endpoints,216
spmv_engine_1200mhz,exceptions,12
spmv_engine_1200mhz,hold_slack_ns,0.008513
spmv_engine_1200mhz,max_delays_ns,0.833
spmv_engine_1200mhz,period_ns,0.833
spmv_engine_1200mhz,power_mw,76.9084
spmv_engine_1200mhz,setup_slack_ns,0.007247
spmv_engine_1200mhz,synth_cells,34720
spmv_engine_1200mhz,throughput_margin,0.757
spmv_engine_1200mhz,timed_endpoints,25583
spmv_engine_1200mhz,wire_length_um,222862
spmv_engine_1200mhz_metal,bench_latency_cycles,12
spmv_engine_1200mhz_metal,bench_products_per_cycle,3.357
spmv_engine_1200mhz_metal,bench_queue_depth,8
spmv_engine_1200mhz_metal,cell_area_um2,5806.7
spmv_engine_1200mhz_metal,core_area_um2,12623.4
spmv_engine_1200mhz_metal,die_area_um2,13669.6
spmv_engine_1200mhz_metal,excepted_endpoints,220
spmv_engine_1200mhz_metal,exceptions,14
spmv_engine_1200mhz_metal,hold_slack_ns,0.008513
spmv_engine_1200mhz_metal,max_delays_ns,0.833
spmv_engine_1200mhz_metal,period_ns,0.833
spmv_engine_1200mhz_metal,power_mw,76.909
spmv_engine_1200mhz_metal,setup_slack_ns,0.005258
spmv_engine_1200mhz_metal,synth_cells,35627
spmv_engine_1200mhz_metal,throughput_margin,0.757
spmv_engine_1200mhz_metal,timed_endpoints,25585
spmv_engine_1200mhz_metal,wire_length_um,223085
spmv_engine_1ghz,bench_latency_cycles,12
spmv_engine_1ghz,bench_products_per_cycle,3.356
spmv_engine_1ghz,bench_queue_depth,8
spmv_engine_1ghz,cell_area_um2,5408.09
spmv_engine_1ghz,core_area_um2,12623.4
spmv_engine_1ghz,die_area_um2,13669.6
spmv_engine_1ghz,excepted_endpoints,216
spmv_engine_1ghz,exceptions,12
spmv_engine_1ghz,hold_slack_ns,0.013295
spmv_engine_1ghz,max_delays_ns,1
spmv_engine_1ghz,period_ns,1
spmv_engine_1ghz,power_mw,80.9964
spmv_engine_1ghz,setup_slack_ns,0.038225
spmv_engine_1ghz,synth_cells,32712
spmv_engine_1ghz,throughput_margin,0.756
spmv_engine_1ghz,timed_endpoints,25479
spmv_engine_1ghz,wire_length_um,220873
spmv_engine_compact,bench_latency_cycles,12
spmv_engine_compact,bench_products_per_cycle,2.502
spmv_engine_compact,bench_queue_depth,3
spmv_engine_compact,cell_area_um2,4117.87
spmv_engine_compact,core_area_um2,10751.2
spmv_engine_compact,die_area_um2,11719.5
spmv_engine_compact,excepted_endpoints,216
spmv_engine_compact,exceptions,12
spmv_engine_compact,hold_slack_ns,0.006373
spmv_engine_compact,max_delays_ns,1
spmv_engine_compact,period_ns,1
spmv_engine_compact,power_mw,52.7403
spmv_engine_compact,setup_slack_ns,0.099159
spmv_engine_compact,synth_cells,24761
spmv_engine_compact,throughput_margin,0.302
spmv_engine_compact,timed_endpoints,20293
spmv_engine_compact,wire_length_um,139270
spmv_engine_eco,bench_latency_cycles,12
spmv_engine_eco,bench_products_per_cycle,3.352
spmv_engine_eco,bench_queue_depth,8
spmv_engine_eco,cell_area_um2,5205.91
spmv_engine_eco,core_area_um2,12623.4
spmv_engine_eco,die_area_um2,13669.6
spmv_engine_eco,excepted_endpoints,216
spmv_engine_eco,exceptions,12
spmv_engine_eco,hold_slack_ns,0.011644
spmv_engine_eco,max_delays_ns,1.176
spmv_engine_eco,period_ns,1.176
spmv_engine_eco,power_mw,70.8236
spmv_engine_eco,setup_slack_ns,0.05429
spmv_engine_eco,synth_cells,30355
spmv_engine_eco,throughput_margin,0.752
spmv_engine_eco,timed_endpoints,25479
spmv_engine_eco,wire_length_um,209431
spmv_engine_lowpower,bench_latency_cycles,12
spmv_engine_lowpower,bench_products_per_cycle,3.356
spmv_engine_lowpower,bench_queue_depth,8
spmv_engine_lowpower,cell_area_um2,5543.29
spmv_engine_lowpower,core_area_um2,12623.4
spmv_engine_lowpower,die_area_um2,13669.6
spmv_engine_lowpower,excepted_endpoints,216
spmv_engine_lowpower,exceptions,12
spmv_engine_lowpower,hold_slack_ns,0.007785
spmv_engine_lowpower,max_delays_ns,1
spmv_engine_lowpower,period_ns,1
spmv_engine_lowpower,power_mw,66.1908
spmv_engine_lowpower,setup_slack_ns,0.042087
spmv_engine_lowpower,synth_cells,33564
spmv_engine_lowpower,throughput_margin,0.756
spmv_engine_lowpower,timed_endpoints,25583
spmv_engine_lowpower,wire_length_um,215909
spmv_engine_metal,bench_latency_cycles,12
spmv_engine_metal,bench_products_per_cycle,3.356
spmv_engine_metal,bench_queue_depth,8
spmv_engine_metal,cell_area_um2,5511.6
spmv_engine_metal,core_area_um2,12623.4
spmv_engine_metal,die_area_um2,13669.6
spmv_engine_metal,excepted_endpoints,216
spmv_engine_metal,exceptions,12
spmv_engine_metal,hold_slack_ns,0.013568
spmv_engine_metal,max_delays_ns,1
spmv_engine_metal,period_ns,1
spmv_engine_metal,power_mw,81.4457
spmv_engine_metal,setup_slack_ns,0.107581
spmv_engine_metal,synth_cells,32834
spmv_engine_metal,throughput_margin,0.756
spmv_engine_metal,timed_endpoints,25551
spmv_engine_metal,wire_length_um,224711
spmv_engine_spares,bench_latency_cycles,12
spmv_engine_spares,bench_products_per_cycle,3.356
spmv_engine_spares,bench_queue_depth,8
spmv_engine_spares,cell_area_um2,5511.6
spmv_engine_spares,core_area_um2,12623.4
spmv_engine_spares,die_area_um2,13669.6
spmv_engine_spares,excepted_endpoints,216
spmv_engine_spares,exceptions,12
spmv_engine_spares,hold_slack_ns,0.013566
spmv_engine_spares,max_delays_ns,1
spmv_engine_spares,period_ns,1
spmv_engine_spares,power_mw,81.4442
spmv_engine_spares,setup_slack_ns,0.107581
spmv_engine_spares,synth_cells,32712
spmv_engine_spares,throughput_margin,0.756
spmv_engine_spares,timed_endpoints,25551
spmv_engine_spares,wire_length_um,224525
