name,figure,value
sezana_mmse,bench_group_cycles,192
sezana_mmse,bench_window_end_ns,62686.1
sezana_mmse,bench_window_start_ns,31752.6
sezana_mmse,cell_area_um2,14759.3
sezana_mmse,core_area_um2,33946
sezana_mmse,die_area_um2,35589.5
sezana_mmse,excepted_endpoints,2058
sezana_mmse,exceptions,10
sezana_mmse,hold_slack_ns,0.002226
sezana_mmse,max_delays_ns,1.176
sezana_mmse,period_ns,1.176
sezana_mmse,power_mw,36.4779
sezana_mmse,setup_slack_ns,0.071198
sezana_mmse,synth_cells,103107
sezana_mmse,timed_endpoints,40429
sezana_mmse,wire_length_um,646077
sezana_mmse_900,bench_group_cycles,192
sezana_mmse_900,bench_window_end_ns,59225.7
sezana_mmse_900,bench_window_start_ns,30002
sezana_mmse_900,cell_area_um2,14759.3
sezana_mmse_900,core_area_um2,33946
sezana_mmse_900,die_area_um2,35589.5
sezana_mmse_900,excepted_endpoints,2058
sezana_mmse_900,exceptions,10
sezana_mmse_900,hold_slack_ns,0.002226
sezana_mmse_900,max_delays_ns,1.111
sezana_mmse_900,period_ns,1.111
sezana_mmse_900,power_mw,38.0762
sezana_mmse_900,setup_slack_ns,0.006198
sezana_mmse_900,synth_cells,103107
sezana_mmse_900,timed_endpoints,40429
sezana_mmse_900,wire_length_um,646077
