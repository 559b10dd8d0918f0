name,figure,value
rls_slice,bench_update_cycles,109
rls_slice,cell_area_um2,8970.43
rls_slice,core_area_um2,23813.2
rls_slice,die_area_um2,24500
rls_slice,excepted_endpoints,0
rls_slice,exceptions,4
rls_slice,hold_slack_ns,0.003734
rls_slice,period_ns,1
rls_slice,power_mw,45.986
rls_slice,setup_slack_ns,0.004666
rls_slice,synth_cells,56964
rls_slice,timed_endpoints,35738
rls_slice,wire_length_um,341787
