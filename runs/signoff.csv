name,figure,value
etsch_niu,bench_cycles,15319
etsch_niu,bench_entries_filled,416
etsch_niu,bench_grant_rate_rt500,0.748
etsch_niu,bench_read_rate_a_during_b_write_pct,77.59
etsch_niu,bench_read_rate_a_one_id_pct,100
etsch_niu,bench_read_rate_a_pct,99.96
etsch_niu,bench_read_rate_a_rt500_pct,99.5
etsch_niu,bench_read_rate_b_pct,99.24
etsch_niu,bench_read_rate_b_rt500_pct,100
etsch_niu,bench_round_trip_max_cycles,500
etsch_niu,bench_round_trip_rt500_max_cycles,500
etsch_niu,cell_area_um2,20538
etsch_niu,core_area_um2,59396.8
etsch_niu,die_area_um2,60458.7
etsch_niu,excepted_endpoints,678
etsch_niu,exceptions,17
etsch_niu,hold_slack_ns,0.004718
etsch_niu,max_delays_ns,21.904
etsch_niu,period_ns,0.952
etsch_niu,power_mw,160.295
etsch_niu,setup_slack_ns,0.031064
etsch_niu,synth_cells,93060
etsch_niu,timed_endpoints,137072
etsch_niu,wire_length_um,1.17475e+06
