name,figure,value
saft,bench_line_cycles,2060
saft,cell_area_um2,616205
saft,core_area_um2,6.69734e+06
saft,die_area_um2,6.84086e+06
saft,excepted_endpoints,1036
saft,exceptions,28
saft,hold_slack_ns,0.085683
saft,max_delays_ns,12.2
saft,period_ns,12.2
saft,power_mw,158.605
saft,setup_slack_ns,0.251754
saft,synth_cells,39077
saft,timed_endpoints,47834
saft,wire_length_um,4.04192e+06
saft_1_0,bench_line_cycles,2060
saft_1_0,cell_area_um2,585721
saft_1_0,core_area_um2,6.69734e+06
saft_1_0,die_area_um2,6.84086e+06
saft_1_0,excepted_endpoints,976
saft_1_0,exceptions,28
saft_1_0,hold_slack_ns,0.076487
saft_1_0,max_delays_ns,12.2
saft_1_0,period_ns,12.2
saft_1_0,power_mw,158.372
saft_1_0,setup_slack_ns,0.298147
saft_1_0,synth_cells,38981
saft_1_0,timed_endpoints,47778
saft_1_0,wire_length_um,3.97059e+06
saft_1_1,bench_line_cycles,2060
saft_1_1,cell_area_um2,587169
saft_1_1,core_area_um2,6.69734e+06
saft_1_1,die_area_um2,6.84086e+06
saft_1_1,excepted_endpoints,1032
saft_1_1,exceptions,28
saft_1_1,hold_slack_ns,0.084832
saft_1_1,max_delays_ns,12.2
saft_1_1,period_ns,12.2
saft_1_1,power_mw,158.516
saft_1_1,setup_slack_ns,0.271452
saft_1_1,synth_cells,39036
saft_1_1,timed_endpoints,47830
saft_1_1,wire_length_um,4.01693e+06
saft_1_2,bench_line_cycles,2060
saft_1_2,cell_area_um2,616205
saft_1_2,core_area_um2,6.69734e+06
saft_1_2,die_area_um2,6.84086e+06
saft_1_2,excepted_endpoints,1032
saft_1_2,exceptions,28
saft_1_2,hold_slack_ns,0.08531
saft_1_2,max_delays_ns,12.2
saft_1_2,period_ns,12.2
saft_1_2,power_mw,158.527
saft_1_2,setup_slack_ns,0.270809
saft_1_2,synth_cells,39036
saft_1_2,timed_endpoints,47830
saft_1_2,wire_length_um,4.02972e+06
saft_1_3,bench_line_cycles,2060
saft_1_3,cell_area_um2,616205
saft_1_3,core_area_um2,6.69734e+06
saft_1_3,die_area_um2,6.84086e+06
saft_1_3,excepted_endpoints,1036
saft_1_3,exceptions,28
saft_1_3,hold_slack_ns,0.08562
saft_1_3,max_delays_ns,12.2
saft_1_3,period_ns,12.2
saft_1_3,power_mw,158.567
saft_1_3,setup_slack_ns,0.250969
saft_1_3,synth_cells,39042
saft_1_3,timed_endpoints,47834
saft_1_3,wire_length_um,4.03825e+06
saft_1_4,bench_line_cycles,2060
saft_1_4,cell_area_um2,616205
saft_1_4,core_area_um2,6.69734e+06
saft_1_4,die_area_um2,6.84086e+06
saft_1_4,excepted_endpoints,1036
saft_1_4,exceptions,28
saft_1_4,hold_slack_ns,0.085683
saft_1_4,max_delays_ns,12.2
saft_1_4,period_ns,12.2
saft_1_4,power_mw,158.605
saft_1_4,setup_slack_ns,0.251754
saft_1_4,synth_cells,39077
saft_1_4,timed_endpoints,47834
saft_1_4,wire_length_um,4.04192e+06
saft_r2,bench_line_cycles,2059
saft_r2,cell_area_um2,331897
saft_r2,core_area_um2,4.6111e+06
saft_r2,die_area_um2,4.73032e+06
saft_r2,excepted_endpoints,908
saft_r2,exceptions,28
saft_r2,hold_slack_ns,0.076924
saft_r2,max_delays_ns,12.2
saft_r2,period_ns,12.2
saft_r2,power_mw,103.645
saft_r2,setup_slack_ns,0.577251
saft_r2,synth_cells,19789
saft_r2,timed_endpoints,26388
saft_r2,wire_length_um,2.14695e+06
