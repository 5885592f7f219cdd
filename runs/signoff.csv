name,figure,value
bpf_core,bench_alu_use_cycles,1
bpf_core,bench_filter_cycles,48
bpf_core,bench_load_use_cycles,3
bpf_core,bench_mispredict_cycles,6
bpf_core,cell_area_um2,8841.36
bpf_core,core_area_um2,36027.8
bpf_core,die_area_um2,37686.5
bpf_core,excepted_endpoints,8
bpf_core,exceptions,6
bpf_core,hold_slack_ns,0.006152
bpf_core,max_delays_ns,4.6
bpf_core,period_ns,1.2047
bpf_core,power_mw,110.215
bpf_core,setup_slack_ns,0.005996
bpf_core,synth_cells,58666
bpf_core,timed_endpoints,33794
bpf_core,wire_length_um,538027
bpf_core_fault_verdict,bench_alu_use_cycles,1
bpf_core_fault_verdict,bench_filter_cycles,48
bpf_core_fault_verdict,bench_load_use_cycles,3
bpf_core_fault_verdict,bench_mispredict_cycles,6
bpf_core_fault_verdict,cell_area_um2,8879.96
bpf_core_fault_verdict,core_area_um2,36027.8
bpf_core_fault_verdict,die_area_um2,37686.5
bpf_core_fault_verdict,excepted_endpoints,8
bpf_core_fault_verdict,exceptions,6
bpf_core_fault_verdict,hold_slack_ns,0.001813
bpf_core_fault_verdict,max_delays_ns,4.6
bpf_core_fault_verdict,period_ns,1.2047
bpf_core_fault_verdict,power_mw,110.279
bpf_core_fault_verdict,setup_slack_ns,0.003096
bpf_core_fault_verdict,synth_cells,58811
bpf_core_fault_verdict,timed_endpoints,33922
bpf_core_fault_verdict,wire_length_um,549198
bpf_core_release_fix,bench_alu_use_cycles,1
bpf_core_release_fix,bench_filter_cycles,48
bpf_core_release_fix,bench_load_use_cycles,3
bpf_core_release_fix,bench_mispredict_cycles,6
bpf_core_release_fix,cell_area_um2,8880.75
bpf_core_release_fix,core_area_um2,36027.8
bpf_core_release_fix,die_area_um2,37686.5
bpf_core_release_fix,excepted_endpoints,8
bpf_core_release_fix,exceptions,6
bpf_core_release_fix,hold_slack_ns,0.002534
bpf_core_release_fix,max_delays_ns,4.6
bpf_core_release_fix,period_ns,1.2047
bpf_core_release_fix,power_mw,110.282
bpf_core_release_fix,setup_slack_ns,0.004287
bpf_core_release_fix,synth_cells,58813
bpf_core_release_fix,timed_endpoints,33922
bpf_core_release_fix,wire_length_um,549520
