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
psu_1g,bench_batch_cycles,35100
psu_1g,bench_pair_cycles,256
psu_1g,cell_area_um2,8765.45
psu_1g,core_area_um2,40422.8
psu_1g,die_area_um2,42214.3
psu_1g,excepted_endpoints,400
psu_1g,exceptions,16
psu_1g,hold_slack_ns,0.009394
psu_1g,logic_power_mw,16.3064
psu_1g,max_delays_ns,16
psu_1g,period_ns,1
psu_1g,power_mw,64.9062
psu_1g,setup_slack_ns,0.011633
psu_1g,synth_cells,49640
psu_1g,timed_endpoints,47208
psu_1g,wire_length_um,421830
psu_1g_eco,bench_batch_cycles,35100
psu_1g_eco,bench_pair_cycles,256
psu_1g_eco,cell_area_um2,8765.45
psu_1g_eco,core_area_um2,40422.8
psu_1g_eco,die_area_um2,42214.3
psu_1g_eco,excepted_endpoints,400
psu_1g_eco,exceptions,16
psu_1g_eco,hold_slack_ns,0.009314
psu_1g_eco,logic_power_mw,16.3075
psu_1g_eco,logic_power_rise_mw,0.00149456
psu_1g_eco,max_delays_ns,16
psu_1g_eco,period_ns,1
psu_1g_eco,power_mw,64.9073
psu_1g_eco,setup_slack_ns,0.011633
psu_1g_eco,synth_cells,51321
psu_1g_eco,timed_endpoints,47208
psu_1g_eco,wire_length_um,422042
psu_7sram,bench_batch_cycles,35100
psu_7sram,bench_pair_cycles,256
psu_7sram,cell_area_um2,8631.49
psu_7sram,core_area_um2,40422.8
psu_7sram,die_area_um2,42214.3
psu_7sram,excepted_endpoints,400
psu_7sram,exceptions,16
psu_7sram,hold_slack_ns,0.009931
psu_7sram,logic_power_mw,14.5055
psu_7sram,max_delays_ns,16.111
psu_7sram,period_ns,1.111
psu_7sram,power_mw,58.3925
psu_7sram,setup_slack_ns,0.033037
psu_7sram,synth_cells,47802
psu_7sram,timed_endpoints,47710
psu_7sram,wire_length_um,432268
psu_7sram_eco,bench_batch_cycles,35100
psu_7sram_eco,bench_pair_cycles,256
psu_7sram_eco,cell_area_um2,8631.49
psu_7sram_eco,core_area_um2,40422.8
psu_7sram_eco,die_area_um2,42214.3
psu_7sram_eco,excepted_endpoints,400
psu_7sram_eco,exceptions,16
psu_7sram_eco,hold_slack_ns,0.009049
psu_7sram_eco,logic_power_mw,14.5059
psu_7sram_eco,logic_power_rise_mw,-6.71164e-05
psu_7sram_eco,max_delays_ns,16.111
psu_7sram_eco,period_ns,1.111
psu_7sram_eco,power_mw,58.3929
psu_7sram_eco,setup_slack_ns,0.033037
psu_7sram_eco,synth_cells,48066
psu_7sram_eco,timed_endpoints,47710
psu_7sram_eco,wire_length_um,432385
psu_eco,bench_batch_cycles,35100
psu_eco,bench_pair_cycles,256
psu_eco,cell_area_um2,8690.92
psu_eco,core_area_um2,40422.8
psu_eco,die_area_um2,42214.3
psu_eco,excepted_endpoints,398
psu_eco,exceptions,16
psu_eco,hold_slack_ns,0.00944
psu_eco,logic_power_mw,14.3924
psu_eco,logic_power_rise_mw,0.00638042
psu_eco,max_delays_ns,16.111
psu_eco,period_ns,1.111
psu_eco,power_mw,60.819
psu_eco,setup_slack_ns,0.022567
psu_eco,synth_cells,49066
psu_eco,timed_endpoints,47206
psu_eco,wire_length_um,418829
psu_eco2,bench_batch_cycles,35100
psu_eco2,bench_pair_cycles,256
psu_eco2,cell_area_um2,8690.92
psu_eco2,core_area_um2,40422.8
psu_eco2,die_area_um2,42214.3
psu_eco2,excepted_endpoints,398
psu_eco2,exceptions,16
psu_eco2,hold_slack_ns,0.009439
psu_eco2,logic_power_mw,14.3922
psu_eco2,logic_power_rise_mw,0.000163555
psu_eco2,max_delays_ns,16.111
psu_eco2,period_ns,1.111
psu_eco2,power_mw,60.8188
psu_eco2,setup_slack_ns,0.022569
psu_eco2,synth_cells,49026
psu_eco2,timed_endpoints,47206
psu_eco2,wire_length_um,418822
psu_eco3,bench_batch_cycles,35100
psu_eco3,bench_pair_cycles,256
psu_eco3,cell_area_um2,8690.92
psu_eco3,core_area_um2,40422.8
psu_eco3,die_area_um2,42214.3
psu_eco3,excepted_endpoints,398
psu_eco3,exceptions,16
psu_eco3,hold_slack_ns,0.009439
psu_eco3,logic_power_mw,14.3927
psu_eco3,logic_power_rise_mw,0.000740338
psu_eco3,max_delays_ns,16.111
psu_eco3,period_ns,1.111
psu_eco3,power_mw,60.8194
psu_eco3,setup_slack_ns,0.022563
psu_eco3,synth_cells,48905
psu_eco3,timed_endpoints,47206
psu_eco3,wire_length_um,419100
psu_tall,bench_batch_cycles,35100
psu_tall,bench_pair_cycles,256
psu_tall,cell_area_um2,8677.65
psu_tall,core_area_um2,40422.8
psu_tall,die_area_um2,42214.3
psu_tall,excepted_endpoints,400
psu_tall,exceptions,16
psu_tall,hold_slack_ns,0.007719
psu_tall,logic_power_mw,14.0647
psu_tall,max_delays_ns,16.111
psu_tall,period_ns,1.111
psu_tall,power_mw,60.5054
psu_tall,setup_slack_ns,0.037678
psu_tall,synth_cells,49066
psu_tall,timed_endpoints,47208
psu_tall,wire_length_um,408423
psu_tall_eco,bench_batch_cycles,35100
psu_tall_eco,bench_pair_cycles,256
psu_tall_eco,cell_area_um2,8677.65
psu_tall_eco,core_area_um2,40422.8
psu_tall_eco,die_area_um2,42214.3
psu_tall_eco,excepted_endpoints,400
psu_tall_eco,exceptions,16
psu_tall_eco,hold_slack_ns,0.007729
psu_tall_eco,logic_power_mw,14.0653
psu_tall_eco,logic_power_rise_mw,0.000322892
psu_tall_eco,max_delays_ns,16.111
psu_tall_eco,period_ns,1.111
psu_tall_eco,power_mw,60.506
psu_tall_eco,setup_slack_ns,0.037671
psu_tall_eco,synth_cells,48905
psu_tall_eco,timed_endpoints,47208
psu_tall_eco,wire_length_um,408740
