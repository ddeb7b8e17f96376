name,figure,value
rke_part,bench_ib_latency_cycles,5
rke_part,bench_ib_mpps,333.2
rke_part,bench_idle_end_ns,6768
rke_part,bench_idle_start_ns,4768
rke_part,bench_ob_mpps,500
rke_part,bench_paced_end_ns,4713
rke_part,bench_paced_start_ns,2713
rke_part,bench_shift_end_ns,2630
rke_part,bench_shift_start_ns,604
rke_part,cell_area_um2,7669.74
rke_part,core_area_um2,25978.1
rke_part,die_area_um2,26687.2
rke_part,excepted_endpoints,0
rke_part,exceptions,6
rke_part,hold_slack_ns,0.008025
rke_part,period_ns,1
rke_part,power_mw,39.8735
rke_part,setup_slack_ns,0.015582
rke_part,synth_cells,41207
rke_part,timed_endpoints,60597
rke_part,wire_length_um,623635
rke_top,bench_ib_latency_cycles,5
rke_top,bench_ib_mpps,333.3
rke_top,bench_ob_mpps,500
rke_top,cell_area_um2,5468.45
rke_top,core_area_um2,271464
rke_top,die_area_um2,271464
rke_top,excepted_endpoints,588
rke_top,exceptions,22
rke_top,hold_slack_ns,-0.010504
rke_top,max_delays_ns,1
rke_top,period_ns,1
rke_top,power_mw,330.501
rke_top,setup_slack_ns,-0.008613
rke_top,synth_cells,26598
rke_top,timed_endpoints,58887
rke_top,wire_length_um,492803
