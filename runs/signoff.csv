name,figure,value
ddp_cmpl,cell_area_um2,6711.6
ddp_cmpl,core_area_um2,16531.2
ddp_cmpl,die_area_um2,16816.4
ddp_cmpl,excepted_endpoints,0
ddp_cmpl,exceptions,4
ddp_cmpl,hold_slack_ns,-0.009718
ddp_cmpl,period_ns,0.833
ddp_cmpl,setup_slack_ns,-0.029982
ddp_cmpl,synth_cells,31787
ddp_cmpl,timed_endpoints,42706
ddp_cmpl,wire_length_um,369163
