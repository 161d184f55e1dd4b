name,figure,value
etsch_niu,bench_ar_rate_a_one_id_both_pct,100
etsch_niu,bench_ar_rate_b_one_id_both_pct,100
etsch_niu,bench_cycles,15351
etsch_niu,bench_entries_filled,416
etsch_niu,bench_follow_wait_cycles,24
etsch_niu,bench_grant_rate_rt500,0.75
etsch_niu,bench_head_wait_cycles,11
etsch_niu,bench_late_b_1_held_edges,0
etsch_niu,bench_late_b_4_held_edges,0
etsch_niu,bench_long_read_a_cycles,-125
etsch_niu,bench_long_read_b_cycles,39
etsch_niu,bench_read_rate_a_during_b_write_pct,76.21
etsch_niu,bench_read_rate_a_one_id_pct,100
etsch_niu,bench_read_rate_a_pct,99.66
etsch_niu,bench_read_rate_a_rt500_pct,100
etsch_niu,bench_read_rate_b_pct,99.88
etsch_niu,bench_read_rate_b_rt500_pct,100
etsch_niu,bench_round_trip_max_cycles,500
etsch_niu,bench_round_trip_rt500_max_cycles,500
etsch_niu,bench_skip_b_held_edges,0
etsch_niu,bench_write_head_wait_cycles,11
etsch_niu,cell_area_um2,20622.2
etsch_niu,core_area_um2,58118.3
etsch_niu,die_area_um2,59168.7
etsch_niu,excepted_endpoints,676
etsch_niu,exceptions,17
etsch_niu,hold_slack_ns,0.006108
etsch_niu,max_delays_ns,21.904
etsch_niu,period_ns,0.952
etsch_niu,power_mw,159.095
etsch_niu,setup_slack_ns,0.031566
etsch_niu,synth_cells,98151
etsch_niu,timed_endpoints,137315
etsch_niu,wire_length_um,1.22463e+06
