name,figure,value
cluster,bench_effective_gmacs,144.01
cluster,bench_k8_macs_per_cycle,120.47
cluster,cell_area_um2,3861.95
cluster,core_area_um2,168316
cluster,die_area_um2,176523
cluster,excepted_endpoints,632
cluster,exceptions,16
cluster,hold_slack_ns,0.002941
cluster,max_delays_ns,0.8888
cluster,period_ns,0.8888
cluster,power_mw,569.804
cluster,setup_slack_ns,0.130951
cluster,synth_cells,14345
cluster,timed_endpoints,24796
cluster,wire_length_um,406140
cluster_eco,bench_effective_gmacs,144.01
cluster_eco,bench_k8_macs_per_cycle,120.47
cluster_eco,cell_area_um2,3672.15
cluster_eco,core_area_um2,168316
cluster_eco,die_area_um2,176523
cluster_eco,excepted_endpoints,632
cluster_eco,exceptions,16
cluster_eco,hold_slack_ns,0.002983
cluster_eco,max_delays_ns,0.8888
cluster_eco,period_ns,0.8888
cluster_eco,power_mw,569.501
cluster_eco,setup_slack_ns,0.050844
cluster_eco,synth_cells,14345
cluster_eco,timed_endpoints,24796
cluster_eco,wire_length_um,364531
cluster_eco_fast,bench_effective_gmacs,160
cluster_eco_fast,bench_k8_macs_per_cycle,120.47
cluster_eco_fast,cell_area_um2,3672.15
cluster_eco_fast,core_area_um2,168316
cluster_eco_fast,die_area_um2,176523
cluster_eco_fast,excepted_endpoints,632
cluster_eco_fast,exceptions,16
cluster_eco_fast,hold_slack_ns,0.002983
cluster_eco_fast,max_delays_ns,0.8
cluster_eco_fast,period_ns,0.8
cluster_eco_fast,power_mw,610.081
cluster_eco_fast,setup_slack_ns,0.006044
cluster_eco_fast,synth_cells,14345
cluster_eco_fast,timed_endpoints,24796
cluster_eco_fast,wire_length_um,364531
cluster_fast,bench_effective_gmacs,160
cluster_fast,bench_k8_macs_per_cycle,120.47
cluster_fast,cell_area_um2,3861.95
cluster_fast,core_area_um2,168316
cluster_fast,die_area_um2,176523
cluster_fast,excepted_endpoints,632
cluster_fast,exceptions,16
cluster_fast,hold_slack_ns,0.002941
cluster_fast,max_delays_ns,0.8
cluster_fast,period_ns,0.8
cluster_fast,power_mw,610.417
cluster_fast,setup_slack_ns,0.078151
cluster_fast,synth_cells,14345
cluster_fast,timed_endpoints,24796
cluster_fast,wire_length_um,406140
tile,bench_effective_gmacs,18.002
tile,bench_k8_layer_tiles_per_19_cycles,4.471
tile,bench_release_cycles,9
tile,cell_area_um2,3194.23
tile,core_area_um2,15865.8
tile,die_area_um2,16989.3
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.003495
tile,period_ns,0.8888
tile,power_mw,70.3759
tile,setup_slack_ns,0.128188
tile,synth_cells,18598
tile,timed_endpoints,17050
tile,wire_length_um,142407
tile_fast,bench_effective_gmacs,20
tile_fast,bench_k8_layer_tiles_per_19_cycles,4.471
tile_fast,bench_release_cycles,9
tile_fast,cell_area_um2,3194.23
tile_fast,core_area_um2,15865.8
tile_fast,die_area_um2,16989.3
tile_fast,excepted_endpoints,0
tile_fast,exceptions,2
tile_fast,hold_slack_ns,0.003495
tile_fast,period_ns,0.8
tile_fast,power_mw,75.3589
tile_fast,setup_slack_ns,0.039388
tile_fast,synth_cells,18598
tile_fast,timed_endpoints,17050
tile_fast,wire_length_um,142407
