name,figure,value
pwb_top,bench_b_latency_max_cycles,4
pwb_top,bench_fabric_beat_pct,100
pwb_top,bench_stress_begin_ns,214
pwb_top,bench_stress_end_ns,41309
pwb_top,cell_area_um2,903236
pwb_top,core_area_um2,1.01739e+07
pwb_top,die_area_um2,1.05376e+07
pwb_top,excepted_endpoints,28444
pwb_top,exceptions,30
pwb_top,hold_slack_ns,0.059055
pwb_top,max_delays_ns,28
pwb_top,period_ns,7.142
pwb_top,power_mw,259.775
pwb_top,setup_slack_ns,0.150125
pwb_top,synth_cells,48662
pwb_top,timed_endpoints,90694
pwb_top,wire_length_um,3.97124e+06
pwb_zone,bench_b_latency_max_cycles,4
pwb_zone,bench_fabric_beat_pct,100
pwb_zone,bench_stress_begin_ns,214
pwb_zone,bench_stress_end_ns,41309
pwb_zone,cell_area_um2,645680
pwb_zone,core_area_um2,1.83619e+06
pwb_zone,die_area_um2,1.85414e+06
pwb_zone,excepted_endpoints,22868
pwb_zone,exceptions,16
pwb_zone,hold_slack_ns,0.033803
pwb_zone,max_delays_ns,5
pwb_zone,period_ns,7.142
pwb_zone,power_mw,42.7915
pwb_zone,setup_slack_ns,0.031242
pwb_zone,synth_cells,22814
pwb_zone,timed_endpoints,72554
pwb_zone,wire_length_um,2.56405e+06
