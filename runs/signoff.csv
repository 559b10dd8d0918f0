name,figure,value
rls_slice,bench_update_cycles,109
rls_slice,cell_area_um2,8548.49
rls_slice,core_area_um2,22920.2
rls_slice,die_area_um2,23587.2
rls_slice,excepted_endpoints,0
rls_slice,exceptions,4
rls_slice,hold_slack_ns,0.007391
rls_slice,period_ns,1
rls_slice,power_mw,45.964
rls_slice,setup_slack_ns,0.003921
rls_slice,synth_cells,56964
rls_slice,timed_endpoints,35738
rls_slice,wire_length_um,353499
rls_slice_b,bench_update_cycles,109
rls_slice_b,cell_area_um2,8570.82
rls_slice_b,core_area_um2,22920.2
rls_slice_b,die_area_um2,23587.2
rls_slice_b,excepted_endpoints,0
rls_slice_b,exceptions,4
rls_slice_b,hold_slack_ns,0.00933
rls_slice_b,period_ns,1
rls_slice_b,power_mw,45.972
rls_slice_b,setup_slack_ns,0.004034
rls_slice_b,synth_cells,56519
rls_slice_b,timed_endpoints,35738
rls_slice_b,wire_length_um,356521
rls_slice_c,bench_update_cycles,109
rls_slice_c,cell_area_um2,8579.12
rls_slice_c,core_area_um2,22920.2
rls_slice_c,die_area_um2,23587.2
rls_slice_c,excepted_endpoints,0
rls_slice_c,exceptions,4
rls_slice_c,hold_slack_ns,0.005374
rls_slice_c,period_ns,1
rls_slice_c,power_mw,45.9868
rls_slice_c,setup_slack_ns,0.000837
rls_slice_c,synth_cells,56539
rls_slice_c,timed_endpoints,35756
rls_slice_c,wire_length_um,357183
rls_top,bench_refresh_cycles,3488
rls_top,cell_area_um2,4464
rls_top,core_area_um2,123934
rls_top,die_area_um2,124592
rls_top,excepted_endpoints,654
rls_top,exceptions,17
rls_top,hold_slack_ns,0.011148
rls_top,max_delays_ns,17.25
rls_top,period_ns,1
rls_top,power_mw,214.487
rls_top,setup_slack_ns,0.058004
rls_top,synth_cells,19438
rls_top,timed_endpoints,24056
rls_top,wire_length_um,536289
rls_top_c,bench_refresh_cycles,3488
rls_top_c,cell_area_um2,4464
rls_top_c,core_area_um2,123934
rls_top_c,die_area_um2,124592
rls_top_c,excepted_endpoints,654
rls_top_c,exceptions,17
rls_top_c,hold_slack_ns,0.011148
rls_top_c,max_delays_ns,17.25
rls_top_c,period_ns,1
rls_top_c,power_mw,214.579
rls_top_c,setup_slack_ns,0.058004
rls_top_c,synth_cells,19438
rls_top_c,timed_endpoints,24056
rls_top_c,wire_length_um,536289
