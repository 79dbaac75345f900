name,figure,value
radio_trigger,bench_event_clocks,2050
radio_trigger,cell_area_um2,723305
radio_trigger,core_area_um2,2.69754e+06
radio_trigger,core_aspect,1.49805
radio_trigger,die_area_um2,2.77064e+06
radio_trigger,excepted_endpoints,3970
radio_trigger,exceptions,25
radio_trigger,hold_slack_ns,0.059777
radio_trigger,max_delays_ns,8.333
radio_trigger,period_ns,8.333
radio_trigger,power_mw,78.2503
radio_trigger,setup_slack_ns,0.324375
radio_trigger,synth_cells,39322
radio_trigger,timed_endpoints,34412
radio_trigger,wire_length_um,2.61859e+06
radio_trigger_eco1,bench_event_clocks,2050
radio_trigger_eco1,cell_area_um2,705444
radio_trigger_eco1,core_area_um2,2.69754e+06
radio_trigger_eco1,core_aspect,1.49805
radio_trigger_eco1,die_area_um2,2.77064e+06
radio_trigger_eco1,excepted_endpoints,3634
radio_trigger_eco1,exceptions,25
radio_trigger_eco1,hold_slack_ns,0.051476
radio_trigger_eco1,max_delays_ns,8.333
radio_trigger_eco1,period_ns,8.333
radio_trigger_eco1,power_mw,87.8877
radio_trigger_eco1,setup_slack_ns,0.138416
radio_trigger_eco1,synth_cells,39080
radio_trigger_eco1,timed_endpoints,32368
radio_trigger_eco1,wire_length_um,2.58621e+06
