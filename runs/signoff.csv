name,figure,value
charoite_qrd,bench_cycles_per_tone,8
charoite_qrd,cell_area_um2,6781.83
charoite_qrd,core_area_um2,188584
charoite_qrd,die_area_um2,192150
charoite_qrd,excepted_endpoints,278
charoite_qrd,exceptions,16
charoite_qrd,hold_slack_ns,0.012329
charoite_qrd,logic_power_mw,11.5302
charoite_qrd,max_delays_ns,14.166
charoite_qrd,period_ns,0.833
charoite_qrd,power_mw,219.996
charoite_qrd,setup_slack_ns,0
charoite_qrd,synth_cells,24663
charoite_qrd,timed_endpoints,52922
charoite_qrd,wire_length_um,548251
charoite_qrd_1_1,bench_cycles_per_tone,8
charoite_qrd_1_1,cell_area_um2,6578.67
charoite_qrd_1_1,core_area_um2,188584
charoite_qrd_1_1,die_area_um2,192150
charoite_qrd_1_1,excepted_endpoints,274
charoite_qrd_1_1,exceptions,16
charoite_qrd_1_1,hold_slack_ns,0.013824
charoite_qrd_1_1,max_delays_ns,14.166
charoite_qrd_1_1,period_ns,0.833
charoite_qrd_1_1,power_mw,377.357
charoite_qrd_1_1,setup_slack_ns,0
charoite_qrd_1_1,synth_cells,24584
charoite_qrd_1_1,timed_endpoints,52872
charoite_qrd_1_1,wire_length_um,552219
charoite_qrd_1_3,bench_cycles_per_tone,8
charoite_qrd_1_3,cell_area_um2,6737
charoite_qrd_1_3,core_area_um2,188584
charoite_qrd_1_3,die_area_um2,192150
charoite_qrd_1_3,excepted_endpoints,278
charoite_qrd_1_3,exceptions,16
charoite_qrd_1_3,hold_slack_ns,0.01139
charoite_qrd_1_3,max_delays_ns,14.166
charoite_qrd_1_3,period_ns,0.833
charoite_qrd_1_3,power_mw,378.928
charoite_qrd_1_3,setup_slack_ns,0
charoite_qrd_1_3,synth_cells,24626
charoite_qrd_1_3,timed_endpoints,52880
charoite_qrd_1_3,wire_length_um,551455
qrd_partition,bench_cycles_per_tone,8
qrd_partition,cell_area_um2,13447.1
qrd_partition,core_area_um2,36460.8
qrd_partition,die_area_um2,37304.6
qrd_partition,excepted_endpoints,0
qrd_partition,exceptions,3
qrd_partition,hold_slack_ns,0.013667
qrd_partition,logic_power_mw,26.7729
qrd_partition,period_ns,0.833
qrd_partition,power_mw,47.0316
qrd_partition,setup_slack_ns,0.002088
qrd_partition,synth_cells,80994
qrd_partition,timed_endpoints,65084
qrd_partition,wire_length_um,775063
