name,figure,value
tbuf,bench_power_end_ns,659551
tbuf,bench_power_start_ns,211981
tbuf,bench_read_latency_cycles,15
tbuf,bench_readout_rate_pct,100
tbuf,bench_sensor_overflows,0
tbuf,cell_area_um2,784093
tbuf,core_area_um2,1.12192e+07
tbuf,die_area_um2,1.72225e+07
tbuf,excepted_endpoints,1818
tbuf,exceptions,25
tbuf,hold_slack_ns,0.055026
tbuf,max_delays_ns,11.75
tbuf,multicycles,3
tbuf,period_ns,11.75
tbuf,power_mw,82.697
tbuf,setup_slack_ns,0.667076
tbuf,synth_cells,23766
tbuf,timed_endpoints,71771
tbuf,wire_length_um,3.79151e+06
