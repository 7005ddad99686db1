name,figure,value
rotation_tile,bench_chirp_budget_cycles,2560
rotation_tile,bench_chirp_cycles,2076
rotation_tile,cell_area_um2,764136
rotation_tile,core_area_um2,1.28799e+06
rotation_tile,die_area_um2,1.30842e+06
rotation_tile,excepted_endpoints,12
rotation_tile,exceptions,5
rotation_tile,hold_slack_ns,0.049244
rotation_tile,max_delays_ns,48.5
rotation_tile,period_ns,8.5
rotation_tile,power_mw,35.488
rotation_tile,setup_slack_ns,0.115642
rotation_tile,synth_cells,31960
rotation_tile,timed_endpoints,29741
rotation_tile,wire_length_um,2.19238e+06
whitener,bench_chirp_budget_cycles,2560
whitener,bench_chirp_cycles,2076
whitener,cell_area_um2,561900
whitener,core_area_um2,1.25597e+07
whitener,die_area_um2,1.26879e+07
whitener,excepted_endpoints,0
whitener,exceptions,3
whitener,hold_slack_ns,0.099783
whitener,period_ns,8.5
whitener,power_mw,172.621
whitener,setup_slack_ns,0.126803
whitener,synth_cells,13750
whitener,throughput_ratio,0.810937
whitener,timed_endpoints,28412
whitener,wire_length_um,3.05822e+06
