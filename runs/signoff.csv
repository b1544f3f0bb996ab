name,figure,value
ananas_trg-base,bench_cycles_per_candidate,3
ananas_trg-base,bench_latency_cycles,32
ananas_trg-base,cell_area_um2,1.2205e+06
ananas_trg-base,core_area_um2,4.81864e+06
ananas_trg-base,die_area_um2,4.91706e+06
ananas_trg-base,excepted_endpoints,21576
ananas_trg-base,exceptions,18
ananas_trg-base,hold_slack_ns,0.097635
ananas_trg-base,max_delays_ns,53.316
ananas_trg-base,period_ns,8.316
ananas_trg-base,power_mw,44.3654
ananas_trg-base,setup_slack_ns,0.924498
ananas_trg-base,synth_cells,49717
ananas_trg-base,timed_endpoints,67388
ananas_trg-base,wire_length_um,4.28277e+06
