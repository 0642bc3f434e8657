name,figure,value
kvg,bench_cycles,13643
kvg,bench_port0_latency_cycles,6
kvg,bench_port1_latency_cycles,6
kvg,bench_port2_latency_cycles,6
kvg,bench_port3_latency_cycles,6
kvg,bench_port_rate_beats_per_cycle,1
kvg,bench_slot_recycle_cycles,1
kvg,bench_tile_interval_cycles,64
kvg,cell_area_um2,7714.67
kvg,core_area_um2,53894.7
kvg,die_area_um2,56045.5
kvg,die_aspect,2
kvg,excepted_endpoints,12346
kvg,exceptions,7
kvg,hold_slack_ns,0.001628
kvg,max_delays_ns,0.8
kvg,period_ns,0.8333
kvg,port_latency_spread_cycles,0
kvg,power_mw,145.626
kvg,setup_slack_ns,0.056005
kvg,synth_cells,41345
kvg,timed_endpoints,68150
kvg,wire_length_um,707564
kvg-1300,bench_cycles,13699
kvg-1300,bench_port0_latency_cycles,6
kvg-1300,bench_port1_latency_cycles,6
kvg-1300,bench_port2_latency_cycles,6
kvg-1300,bench_port3_latency_cycles,6
kvg-1300,bench_port_rate_beats_per_cycle,1
kvg-1300,bench_slot_recycle_cycles,1
kvg-1300,bench_tile_interval_cycles,64
kvg-1300,cell_area_um2,7905.39
kvg-1300,core_area_um2,53894.7
kvg-1300,die_area_um2,56045.5
kvg-1300,die_aspect,2
kvg-1300,excepted_endpoints,12353
kvg-1300,exceptions,7
kvg-1300,hold_slack_ns,0.001668
kvg-1300,max_delays_ns,0.75
kvg-1300,period_ns,0.7692
kvg-1300,port_latency_spread_cycles,0
kvg-1300,power_mw,158.171
kvg-1300,setup_slack_ns,0.022477
kvg-1300,synth_cells,42314
kvg-1300,timed_endpoints,68185
kvg-1300,wire_length_um,744267
kvg-compact,bench_cycles,13643
kvg-compact,bench_port0_latency_cycles,6
kvg-compact,bench_port1_latency_cycles,6
kvg-compact,bench_port2_latency_cycles,6
kvg-compact,bench_port3_latency_cycles,6
kvg-compact,bench_port_rate_beats_per_cycle,1
kvg-compact,bench_slot_recycle_cycles,1
kvg-compact,bench_tile_interval_cycles,64
kvg-compact,cell_area_um2,7941.64
kvg-compact,core_area_um2,47701.1
kvg-compact,die_area_um2,49726
kvg-compact,die_aspect,2
kvg-compact,excepted_endpoints,12353
kvg-compact,exceptions,7
kvg-compact,hold_slack_ns,0.000732
kvg-compact,max_delays_ns,0.8
kvg-compact,period_ns,0.8333
kvg-compact,port_latency_spread_cycles,0
kvg-compact,power_mw,147.763
kvg-compact,setup_slack_ns,0.057564
kvg-compact,synth_cells,41299
kvg-compact,timed_endpoints,68185
kvg-compact,wire_length_um,774090
kvg-compact-eco,bench_cycles,13643
kvg-compact-eco,bench_port0_latency_cycles,6
kvg-compact-eco,bench_port1_latency_cycles,6
kvg-compact-eco,bench_port2_latency_cycles,6
kvg-compact-eco,bench_port3_latency_cycles,6
kvg-compact-eco,bench_port_rate_beats_per_cycle,1
kvg-compact-eco,bench_slot_recycle_cycles,1
kvg-compact-eco,bench_tile_interval_cycles,64
kvg-compact-eco,cell_area_um2,7941.64
kvg-compact-eco,core_area_um2,47701.1
kvg-compact-eco,die_area_um2,49726
kvg-compact-eco,die_aspect,2
kvg-compact-eco,excepted_endpoints,12357
kvg-compact-eco,exceptions,7
kvg-compact-eco,hold_slack_ns,0.000763
kvg-compact-eco,max_delays_ns,0.8
kvg-compact-eco,period_ns,0.8333
kvg-compact-eco,port_latency_spread_cycles,0
kvg-compact-eco,power_mw,147.768
kvg-compact-eco,setup_slack_ns,0.059673
kvg-compact-eco,synth_cells,41567
kvg-compact-eco,timed_endpoints,68205
kvg-compact-eco,wire_length_um,774582
kvg-eco,bench_cycles,13643
kvg-eco,bench_port0_latency_cycles,6
kvg-eco,bench_port1_latency_cycles,6
kvg-eco,bench_port2_latency_cycles,6
kvg-eco,bench_port3_latency_cycles,6
kvg-eco,bench_port_rate_beats_per_cycle,1
kvg-eco,bench_slot_recycle_cycles,1
kvg-eco,bench_tile_interval_cycles,64
kvg-eco,cell_area_um2,7720.4
kvg-eco,core_area_um2,53894.7
kvg-eco,die_area_um2,56045.5
kvg-eco,die_aspect,2
kvg-eco,excepted_endpoints,12346
kvg-eco,exceptions,7
kvg-eco,hold_slack_ns,0.001628
kvg-eco,max_delays_ns,0.8
kvg-eco,period_ns,0.8333
kvg-eco,port_latency_spread_cycles,0
kvg-eco,power_mw,145.632
kvg-eco,setup_slack_ns,0.055945
kvg-eco,synth_cells,41470
kvg-eco,timed_endpoints,68150
kvg-eco,wire_length_um,711652
kvg-fix,bench_cycles,13643
kvg-fix,bench_port0_latency_cycles,6
kvg-fix,bench_port1_latency_cycles,6
kvg-fix,bench_port2_latency_cycles,6
kvg-fix,bench_port3_latency_cycles,6
kvg-fix,bench_port_rate_beats_per_cycle,1
kvg-fix,bench_slot_recycle_cycles,1
kvg-fix,bench_tile_interval_cycles,64
kvg-fix,cell_area_um2,7795.18
kvg-fix,core_area_um2,53894.7
kvg-fix,die_area_um2,56045.5
kvg-fix,die_aspect,2
kvg-fix,excepted_endpoints,12353
kvg-fix,exceptions,7
kvg-fix,hold_slack_ns,0.001628
kvg-fix,max_delays_ns,0.8
kvg-fix,period_ns,0.8333
kvg-fix,port_latency_spread_cycles,0
kvg-fix,power_mw,145.653
kvg-fix,setup_slack_ns,0.055866
kvg-fix,synth_cells,41299
kvg-fix,timed_endpoints,68185
kvg-fix,wire_length_um,713037
kvg-spare,bench_cycles,13643
kvg-spare,bench_port0_latency_cycles,6
kvg-spare,bench_port1_latency_cycles,6
kvg-spare,bench_port2_latency_cycles,6
kvg-spare,bench_port3_latency_cycles,6
kvg-spare,bench_port_rate_beats_per_cycle,1
kvg-spare,bench_slot_recycle_cycles,1
kvg-spare,bench_tile_interval_cycles,64
kvg-spare,cell_area_um2,7795.18
kvg-spare,core_area_um2,53894.7
kvg-spare,die_area_um2,56045.5
kvg-spare,die_aspect,2
kvg-spare,excepted_endpoints,12346
kvg-spare,exceptions,7
kvg-spare,hold_slack_ns,0.001628
kvg-spare,max_delays_ns,0.8
kvg-spare,period_ns,0.8333
kvg-spare,port_latency_spread_cycles,0
kvg-spare,power_mw,145.634
kvg-spare,setup_slack_ns,0.055921
kvg-spare,synth_cells,41470
kvg-spare,timed_endpoints,68150
kvg-spare,wire_length_um,712074
