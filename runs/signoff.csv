name,figure,value
psu,bench_batch_cycles,35100
psu,bench_pair_cycles,256
psu,cell_area_um2,8690.92
psu,core_area_um2,40422.8
psu,die_area_um2,42214.3
psu,excepted_endpoints,396
psu,exceptions,16
psu,hold_slack_ns,0.00944
psu,logic_power_mw,14.3857
psu,max_delays_ns,16.111
psu,period_ns,1.111
psu,power_mw,60.8123
psu,setup_slack_ns,0.0227
psu,synth_cells,48875
psu,timed_endpoints,47204
psu,wire_length_um,418035
