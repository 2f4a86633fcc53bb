name,figure,value
beam_channel,bench_cycles_per_record,144
beam_channel,cell_area_um2,508890
beam_channel,core_area_um2,988643
beam_channel,die_area_um2,999581
beam_channel,excepted_endpoints,542
beam_channel,exceptions,24
beam_channel,hold_slack_ns,0.035736
beam_channel,max_delays_ns,18
beam_channel,period_ns,8.695
beam_channel,power_mw,15.3103
beam_channel,setup_slack_ns,-0.033289
beam_channel,synth_cells,19525
beam_channel,timed_endpoints,17215
beam_channel,wire_length_um,1.25112e+06
