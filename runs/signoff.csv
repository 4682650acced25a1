name,figure,value
saft,bench_line_cycles,2060
saft,cell_area_um2,598513
saft,core_area_um2,6.69734e+06
saft,die_area_um2,6.84086e+06
saft,excepted_endpoints,984
saft,exceptions,28
saft,hold_slack_ns,0.091756
saft,max_delays_ns,12.2
saft,period_ns,12.2
saft,power_mw,164.381
saft,setup_slack_ns,0.321441
saft,synth_cells,38981
saft,timed_endpoints,47670
saft,wire_length_um,3.9695e+06
