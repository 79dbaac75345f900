name,figure,value
radio_trigger,bench_event_clocks,2050
radio_trigger,cell_area_um2,719391
radio_trigger,core_area_um2,2.71547e+06
radio_trigger,core_aspect,1.49955
radio_trigger,die_area_um2,2.78883e+06
radio_trigger,excepted_endpoints,3644
radio_trigger,exceptions,25
radio_trigger,hold_slack_ns,0.034861
radio_trigger,max_delays_ns,8.333
radio_trigger,period_ns,8.333
radio_trigger,power_mw,91.7644
radio_trigger,setup_slack_ns,0.071117
radio_trigger,synth_cells,38930
radio_trigger,timed_endpoints,32373
radio_trigger,wire_length_um,2.65985e+06
