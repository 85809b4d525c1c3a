name,figure,value
vred,bench_cycles,6611
vred,bench_lone_cycles_per_beat,72
vred,bench_lone_latency_excess_cycles,7
vred,bench_ordered_beats_per_cycle,1
vred,bench_tree_beats_per_cycle,0.5
vred,cell_area_um2,18643.2
vred,core_area_um2,66982.4
vred,die_area_um2,69372.6
vred,excepted_endpoints,6714
vred,exceptions,22
vred,hold_slack_ns,0.008105
vred,max_delays_ns,16.25
vred,period_ns,1.25
vred,power_mw,230.903
vred,setup_slack_ns,0.092207
vred,synth_cells,89967
vred,timed_endpoints,121593
vred,wire_length_um,1.39581e+06
vred_900,bench_cycles,6685
vred_900,bench_lone_cycles_per_beat,72
vred_900,bench_lone_latency_excess_cycles,7
vred_900,bench_ordered_beats_per_cycle,1
vred_900,bench_tree_beats_per_cycle,0.5
vred_900,cell_area_um2,18329.7
vred_900,core_area_um2,66982.4
vred_900,die_area_um2,69372.6
vred_900,excepted_endpoints,6722
vred_900,exceptions,22
vred_900,hold_slack_ns,0.007338
vred_900,max_delays_ns,16.111
vred_900,period_ns,1.111
vred_900,power_mw,254.981
vred_900,setup_slack_ns,0.051572
vred_900,synth_cells,90327
vred_900,timed_endpoints,121614
vred_900,wire_length_um,1.37237e+06
vred_eco,bench_cycles,6611
vred_eco,bench_lone_cycles_per_beat,72
vred_eco,bench_lone_latency_excess_cycles,7
vred_eco,bench_ordered_beats_per_cycle,1
vred_eco,bench_tree_beats_per_cycle,0.5
vred_eco,cell_area_um2,18327.2
vred_eco,core_area_um2,66982.4
vred_eco,die_area_um2,69372.6
vred_eco,excepted_endpoints,6710
vred_eco,exceptions,22
vred_eco,hold_slack_ns,0.007533
vred_eco,max_delays_ns,16.25
vred_eco,period_ns,1.25
vred_eco,power_mw,228.149
vred_eco,setup_slack_ns,0.099482
vred_eco,synth_cells,89750
vred_eco,timed_endpoints,121329
vred_eco,wire_length_um,1.3599e+06
vred_tile,bench_cycles,6611
vred_tile,bench_lone_cycles_per_beat,72
vred_tile,bench_lone_latency_excess_cycles,7
vred_tile,bench_ordered_beats_per_cycle,1
vred_tile,bench_tree_beats_per_cycle,0.5
vred_tile,cell_area_um2,2072.72
vred_tile,core_area_um2,3153.95
vred_tile,die_area_um2,3401.22
vred_tile,excepted_endpoints,0
vred_tile,exceptions,2
vred_tile,hold_slack_ns,0.013242
vred_tile,period_ns,1.25
vred_tile,power_mw,4.53856
vred_tile,setup_slack_ns,0.042444
vred_tile,synth_cells,10182
vred_tile,timed_endpoints,12700
vred_tile,wire_length_um,72903
vred_tile_900,bench_cycles,6685
vred_tile_900,bench_lone_cycles_per_beat,72
vred_tile_900,bench_lone_latency_excess_cycles,7
vred_tile_900,bench_ordered_beats_per_cycle,1
vred_tile_900,bench_tree_beats_per_cycle,0.5
vred_tile_900,cell_area_um2,2053.21
vred_tile_900,core_area_um2,3153.95
vred_tile_900,die_area_um2,3401.22
vred_tile_900,excepted_endpoints,0
vred_tile_900,exceptions,2
vred_tile_900,hold_slack_ns,0.01126
vred_tile_900,period_ns,1.111
vred_tile_900,power_mw,5.02774
vred_tile_900,setup_slack_ns,0.046521
vred_tile_900,synth_cells,10046
vred_tile_900,timed_endpoints,12700
vred_tile_900,wire_length_um,73181.5
