name,figure,value
sezana_mmse,bench_group_cycles,192
sezana_mmse,bench_window_end_ns,62681.4
sezana_mmse,bench_window_start_ns,31747.9
sezana_mmse,cell_area_um2,13626.5
sezana_mmse,core_area_um2,33946
sezana_mmse,die_area_um2,35589.5
sezana_mmse,excepted_endpoints,1236
sezana_mmse,exceptions,10
sezana_mmse,hold_slack_ns,0.00764
sezana_mmse,max_delays_ns,1.176
sezana_mmse,period_ns,1.176
sezana_mmse,power_mw,34.387
sezana_mmse,setup_slack_ns,0.002205
sezana_mmse,synth_cells,99487
sezana_mmse,timed_endpoints,38647
sezana_mmse,wire_length_um,632707
