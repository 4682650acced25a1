name,figure,value
saft,bench_line_cycles,2060
saft,cell_area_um2,585721
saft,core_area_um2,6.69734e+06
saft,die_area_um2,6.84086e+06
saft,excepted_endpoints,976
saft,exceptions,28
saft,hold_slack_ns,0.076487
saft,max_delays_ns,12.2
saft,period_ns,12.2
saft,power_mw,158.372
saft,setup_slack_ns,0.298147
saft,synth_cells,38981
saft,timed_endpoints,47778
saft,wire_length_um,3.97059e+06
