name,figure,value
ananas_trg-base,bench_cycles_per_candidate,3
ananas_trg-base,bench_latency_cycles,32
ananas_trg-base,cell_area_um2,1.23871e+06
ananas_trg-base,core_area_um2,4.81864e+06
ananas_trg-base,die_area_um2,4.91706e+06
ananas_trg-base,excepted_endpoints,20850
ananas_trg-base,exceptions,18
ananas_trg-base,hold_slack_ns,0.035527
ananas_trg-base,max_delays_ns,53.316
ananas_trg-base,period_ns,8.316
ananas_trg-base,power_mw,44.7103
ananas_trg-base,setup_slack_ns,0.301828
ananas_trg-base,synth_cells,49941
ananas_trg-base,timed_endpoints,66684
ananas_trg-base,wire_length_um,5.1028e+06
ananas_trg-eco1,bench_cycles_per_candidate,3
ananas_trg-eco1,bench_latency_cycles,32
ananas_trg-eco1,cell_area_um2,1.30107e+06
ananas_trg-eco1,core_area_um2,4.81864e+06
ananas_trg-eco1,die_area_um2,4.91706e+06
ananas_trg-eco1,excepted_endpoints,21644
ananas_trg-eco1,exceptions,18
ananas_trg-eco1,hold_slack_ns,0.015015
ananas_trg-eco1,max_delays_ns,53.316
ananas_trg-eco1,period_ns,8.316
ananas_trg-eco1,power_mw,46.3281
ananas_trg-eco1,setup_slack_ns,0.17491
ananas_trg-eco1,synth_cells,52688
ananas_trg-eco1,timed_endpoints,69085
ananas_trg-eco1,wire_length_um,5.33233e+06
ananas_trg-final,bench_cycles_per_candidate,3
ananas_trg-final,bench_latency_cycles,32
ananas_trg-final,cell_area_um2,1.30107e+06
ananas_trg-final,core_area_um2,4.81864e+06
ananas_trg-final,die_area_um2,4.91706e+06
ananas_trg-final,excepted_endpoints,21642
ananas_trg-final,exceptions,18
ananas_trg-final,hold_slack_ns,0.016527
ananas_trg-final,max_delays_ns,53.316
ananas_trg-final,period_ns,8.316
ananas_trg-final,power_mw,46.3164
ananas_trg-final,setup_slack_ns,0.17443
ananas_trg-final,synth_cells,52692
ananas_trg-final,timed_endpoints,69081
ananas_trg-final,wire_length_um,5.32774e+06
