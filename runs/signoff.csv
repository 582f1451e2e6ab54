name,figure,value
ddp_cmpl,bench_frame_600_mpps,596.8
ddp_cmpl,bench_frame_backlog_600_slots,44
ddp_cmpl,bench_frame_backlog_slots,23
ddp_cmpl,bench_frame_dropping_mpps,594.2
ddp_cmpl,bench_latency_cycles,14
ddp_cmpl,bench_port_mpps,600.2
ddp_cmpl,cell_area_um2,7025.05
ddp_cmpl,core_area_um2,17037.8
ddp_cmpl,die_area_um2,17326.5
ddp_cmpl,excepted_endpoints,0
ddp_cmpl,exceptions,4
ddp_cmpl,hold_slack_ns,0.004943
ddp_cmpl,period_ns,0.833
ddp_cmpl,power_mw,36.301
ddp_cmpl,setup_slack_ns,0.013425
ddp_cmpl,synth_cells,34727
ddp_cmpl,timed_endpoints,42866
ddp_cmpl,wire_length_um,383051
ddp_slice,bench_frame_600_mpps,596.8
ddp_slice,bench_frame_backlog_600_slots,44
ddp_slice,bench_frame_backlog_slots,23
ddp_slice,bench_frame_dropping_mpps,594.2
ddp_slice,bench_latency_cycles,14
ddp_slice,bench_port_mpps,600.2
ddp_slice,cell_area_um2,3277.69
ddp_slice,core_area_um2,13809.3
ddp_slice,die_area_um2,14081.2
ddp_slice,excepted_endpoints,0
ddp_slice,exceptions,4
ddp_slice,hold_slack_ns,0.004399
ddp_slice,period_ns,0.833
ddp_slice,power_mw,45.317
ddp_slice,setup_slack_ns,0.019011
ddp_slice,synth_cells,17733
ddp_slice,timed_endpoints,17200
ddp_slice,wire_length_um,163289
ddp_top,bench_frame_600_mpps,596.8
ddp_top,bench_frame_backlog_600_slots,44
ddp_top,bench_frame_backlog_slots,23
ddp_top,bench_frame_dropping_mpps,594.2
ddp_top,bench_latency_cycles,14
ddp_top,bench_port_mpps,600.2
ddp_top,cell_area_um2,3249.5
ddp_top,core_area_um2,155113
ddp_top,die_area_um2,156880
ddp_top,excepted_endpoints,5388
ddp_top,exceptions,15
ddp_top,hold_slack_ns,0.004915
ddp_top,max_delays_ns,10.833
ddp_top,multicycles,23
ddp_top,period_ns,0.833
ddp_top,power_mw,229.428
ddp_top,setup_slack_ns,0.005984
ddp_top,synth_cells,10584
ddp_top,timed_endpoints,13321
ddp_top,wire_length_um,447796
