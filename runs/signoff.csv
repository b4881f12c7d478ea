name,figure,value
cluster,bench_effective_gmacs,144.01
cluster,cell_area_um2,3829.06
cluster,core_area_um2,168316
cluster,die_area_um2,176523
cluster,excepted_endpoints,632
cluster,exceptions,16
cluster,hold_slack_ns,0.003498
cluster,max_delays_ns,0.8888
cluster,period_ns,0.8888
cluster,power_mw,567.825
cluster,setup_slack_ns,0.136023
cluster,synth_cells,14354
cluster,timed_endpoints,24796
cluster,wire_length_um,405450
cluster_eco,bench_effective_gmacs,144.01
cluster_eco,cell_area_um2,3690.74
cluster_eco,core_area_um2,168316
cluster_eco,die_area_um2,176523
cluster_eco,excepted_endpoints,632
cluster_eco,exceptions,16
cluster_eco,hold_slack_ns,0.003498
cluster_eco,max_delays_ns,0.8888
cluster_eco,period_ns,0.8888
cluster_eco,power_mw,567.573
cluster_eco,setup_slack_ns,0.070467
cluster_eco,synth_cells,14354
cluster_eco,timed_endpoints,24796
cluster_eco,wire_length_um,362514
tile,bench_effective_gmacs,18.002
tile,bench_release_cycles,9
tile,cell_area_um2,3202.83
tile,core_area_um2,15865.8
tile,die_area_um2,16989.3
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.007633
tile,period_ns,0.8888
tile,power_mw,70.1334
tile,setup_slack_ns,0.065297
tile,synth_cells,18685
tile,timed_endpoints,17050
tile,wire_length_um,143969
