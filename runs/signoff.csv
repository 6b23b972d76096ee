name,figure,value
mbx_bank,bench_cycles,3795
mbx_bank,bench_stores_per_cycle,4
mbx_bank,bench_workload_end_ns,1897.5
mbx_bank,bench_workload_start_ns,486.3
mbx_bank,cell_area_um2,7886.06
mbx_bank,core_area_um2,34803.9
mbx_bank,die_area_um2,36434.8
mbx_bank,excepted_endpoints,2
mbx_bank,exceptions,2
mbx_bank,hold_slack_ns,-0.001443
mbx_bank,period_ns,1.176
mbx_bank,power_mw,57.9089
mbx_bank,setup_slack_ns,-0.027837
mbx_bank,synth_cells,43610
mbx_bank,timed_endpoints,43624
mbx_bank,wire_length_um,477350
mbx_switch,bench_cycles,3795
mbx_switch,bench_stores_per_cycle,4
mbx_switch,bench_workload_end_ns,1897.5
mbx_switch,bench_workload_start_ns,486.3
mbx_switch,cell_area_um2,3050.94
mbx_switch,core_area_um2,9442.88
mbx_switch,die_area_um2,10345.9
mbx_switch,excepted_endpoints,2
mbx_switch,exceptions,2
mbx_switch,hold_slack_ns,0.003773
mbx_switch,period_ns,1.176
mbx_switch,power_mw,5.59406
mbx_switch,setup_slack_ns,0.000891
mbx_switch,synth_cells,12219
mbx_switch,timed_endpoints,14450
mbx_switch,wire_length_um,380765
taimen_mbx,bench_cycles,3795
taimen_mbx,bench_stores_per_cycle,4
taimen_mbx,bench_workload_end_ns,1897.5
taimen_mbx,bench_workload_start_ns,486.3
taimen_mbx,cell_area_um2,8538.08
taimen_mbx,core_area_um2,295924
taimen_mbx,die_area_um2,298379
taimen_mbx,excepted_endpoints,7247
taimen_mbx,exceptions,12
taimen_mbx,hold_slack_ns,-0.09768
taimen_mbx,max_delays_ns,1.176
taimen_mbx,period_ns,1.176
taimen_mbx,power_mw,273.533
taimen_mbx,setup_slack_ns,-0.512806
taimen_mbx,synth_cells,26207
taimen_mbx,timed_endpoints,32281
taimen_mbx,wire_length_um,1.88501e+06
