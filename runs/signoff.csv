name,figure,value
algenib,bench_cycles_per_record,144
algenib,cell_area_um2,360262
algenib,core_area_um2,5.57384e+06
algenib,core_power_mw,86.7393
algenib,die_area_um2,1.09548e+07
algenib,excepted_endpoints,378
algenib,exceptions,18
algenib,hold_slack_ns,0.061526
algenib,max_delays_ns,68.695
algenib,multicycles,3
algenib,period_ns,8.695
algenib,power_mw,128.042
algenib,setup_slack_ns,0.354103
algenib,synth_cells,13842
algenib,timed_endpoints,12474
algenib,wire_length_um,1.22177e+06
algenib_rev1,bench_cycles_per_record,144
algenib_rev1,cell_area_um2,366006
algenib_rev1,core_area_um2,5.57384e+06
algenib_rev1,die_area_um2,1.09548e+07
algenib_rev1,excepted_endpoints,378
algenib_rev1,exceptions,18
algenib_rev1,hold_slack_ns,0.035413
algenib_rev1,max_delays_ns,68.695
algenib_rev1,multicycles,3
algenib_rev1,period_ns,8.695
algenib_rev1,power_mw,95.9703
algenib_rev1,setup_slack_ns,0.645669
algenib_rev1,synth_cells,15100
algenib_rev1,timed_endpoints,12382
algenib_rev1,wire_length_um,1.22163e+06
beam_channel,bench_cycles_per_record,144
beam_channel,cell_area_um2,495765
beam_channel,core_area_um2,988643
beam_channel,die_area_um2,999581
beam_channel,excepted_endpoints,542
beam_channel,exceptions,24
beam_channel,hold_slack_ns,0.031756
beam_channel,max_delays_ns,18
beam_channel,period_ns,8.695
beam_channel,power_mw,18.937
beam_channel,setup_slack_ns,0.211158
beam_channel,synth_cells,19928
beam_channel,timed_endpoints,17549
beam_channel,wire_length_um,1.29959e+06
