name,figure,value
tbuf,bench_power_end_ns,659551
tbuf,bench_power_start_ns,131682
tbuf,bench_read_latency_cycles,15
tbuf,bench_readout_rate_pct,100
tbuf,bench_sensor_overflows,0
tbuf,cell_area_um2,888700
tbuf,core_area_um2,1.12192e+07
tbuf,die_area_um2,1.72225e+07
tbuf,excepted_endpoints,1794
tbuf,exceptions,25
tbuf,hold_slack_ns,0.078707
tbuf,max_delays_ns,11.75
tbuf,multicycles,3
tbuf,period_ns,11.75
tbuf,power_mw,83.4245
tbuf,setup_slack_ns,2.04684
tbuf,synth_cells,29967
tbuf,timed_endpoints,77375
tbuf,wire_length_um,3.98014e+06
tbuf100,bench_power_end_ns,659560
tbuf100,bench_power_start_ns,127670
tbuf100,bench_read_latency_cycles,15
tbuf100,bench_readout_rate_pct,100
tbuf100,bench_sensor_overflows,0
tbuf100,cell_area_um2,888700
tbuf100,core_area_um2,1.12192e+07
tbuf100,die_area_um2,1.72225e+07
tbuf100,excepted_endpoints,1794
tbuf100,exceptions,25
tbuf100,hold_slack_ns,0.078707
tbuf100,max_delays_ns,10
tbuf100,multicycles,3
tbuf100,period_ns,10
tbuf100,power_mw,96.832
tbuf100,setup_slack_ns,0.296837
tbuf100,synth_cells,29967
tbuf100,timed_endpoints,77375
tbuf100,wire_length_um,3.98014e+06
