name,figure,value
meizhou_dsp,bench_step_cycles,8
meizhou_dsp,cell_area_um2,635192
meizhou_dsp,core_area_um2,1.90749e+06
meizhou_dsp,die_area_um2,1.96786e+06
meizhou_dsp,excepted_endpoints,4812
meizhou_dsp,exceptions,10
meizhou_dsp,hold_slack_ns,0.08844
meizhou_dsp,max_delays_ns,67.407
meizhou_dsp,period_ns,7.407
meizhou_dsp,power_mw,14.8729
meizhou_dsp,setup_slack_ns,0.526501
meizhou_dsp,synth_cells,25126
meizhou_dsp,timed_endpoints,28680
meizhou_dsp,wire_length_um,2.15823e+06
