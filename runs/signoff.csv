name,figure,value
meizhou_dsp,bench_ring_peak,192
meizhou_dsp,bench_step_cycles,8
meizhou_dsp,cell_area_um2,645505
meizhou_dsp,core_area_um2,1.90749e+06
meizhou_dsp,die_area_um2,1.96786e+06
meizhou_dsp,die_aspect,1.242
meizhou_dsp,excepted_endpoints,4826
meizhou_dsp,exceptions,10
meizhou_dsp,hold_slack_ns,0.09369
meizhou_dsp,max_delays_ns,67.407
meizhou_dsp,period_ns,7.407
meizhou_dsp,power_mw,14.4886
meizhou_dsp,setup_slack_ns,0.271293
meizhou_dsp,synth_cells,24907
meizhou_dsp,timed_endpoints,28704
meizhou_dsp,wire_length_um,2.26933e+06
meizhou_dsp_150,bench_ring_peak,192
meizhou_dsp_150,bench_step_cycles,8
meizhou_dsp_150,cell_area_um2,660569
meizhou_dsp_150,core_area_um2,1.90749e+06
meizhou_dsp_150,die_area_um2,1.96786e+06
meizhou_dsp_150,die_aspect,1.242
meizhou_dsp_150,excepted_endpoints,5194
meizhou_dsp_150,exceptions,10
meizhou_dsp_150,hold_slack_ns,0.072333
meizhou_dsp_150,max_delays_ns,66.667
meizhou_dsp_150,period_ns,6.667
meizhou_dsp_150,power_mw,16.465
meizhou_dsp_150,setup_slack_ns,0.380183
meizhou_dsp_150,synth_cells,25224
meizhou_dsp_150,timed_endpoints,29944
meizhou_dsp_150,wire_length_um,2.47699e+06
meizhou_dsp_base,bench_ring_peak,192
meizhou_dsp_base,bench_step_cycles,8
meizhou_dsp_base,cell_area_um2,658856
meizhou_dsp_base,core_area_um2,1.90749e+06
meizhou_dsp_base,die_area_um2,1.96786e+06
meizhou_dsp_base,die_aspect,1.242
meizhou_dsp_base,excepted_endpoints,4818
meizhou_dsp_base,exceptions,10
meizhou_dsp_base,hold_slack_ns,0.053643
meizhou_dsp_base,max_delays_ns,67.407
meizhou_dsp_base,period_ns,7.407
meizhou_dsp_base,power_mw,16.5543
meizhou_dsp_base,setup_slack_ns,0.360695
meizhou_dsp_base,synth_cells,25345
meizhou_dsp_base,timed_endpoints,28698
meizhou_dsp_base,wire_length_um,2.29672e+06
meizhou_dsp_compact,bench_ring_peak,192
meizhou_dsp_compact,bench_step_cycles,8
meizhou_dsp_compact,cell_area_um2,647075
meizhou_dsp_compact,core_area_um2,1.42916e+06
meizhou_dsp_compact,die_area_um2,1.48328e+06
meizhou_dsp_compact,die_aspect,1.64776
meizhou_dsp_compact,excepted_endpoints,5194
meizhou_dsp_compact,exceptions,10
meizhou_dsp_compact,hold_slack_ns,0.057658
meizhou_dsp_compact,max_delays_ns,67.407
meizhou_dsp_compact,period_ns,7.407
meizhou_dsp_compact,power_mw,14.796
meizhou_dsp_compact,setup_slack_ns,0.262927
meizhou_dsp_compact,synth_cells,25175
meizhou_dsp_compact,timed_endpoints,29944
meizhou_dsp_compact,wire_length_um,2.23495e+06
meizhou_dsp_deep,bench_ring_peak,448
meizhou_dsp_deep,bench_step_cycles,8
meizhou_dsp_deep,cell_area_um2,660975
meizhou_dsp_deep,core_area_um2,1.90749e+06
meizhou_dsp_deep,die_area_um2,1.96786e+06
meizhou_dsp_deep,die_aspect,1.242
meizhou_dsp_deep,excepted_endpoints,5342
meizhou_dsp_deep,exceptions,10
meizhou_dsp_deep,hold_slack_ns,0.040618
meizhou_dsp_deep,max_delays_ns,67.407
meizhou_dsp_deep,period_ns,7.407
meizhou_dsp_deep,power_mw,13.2707
meizhou_dsp_deep,setup_slack_ns,0.375139
meizhou_dsp_deep,synth_cells,25556
meizhou_dsp_deep,timed_endpoints,30401
meizhou_dsp_deep,wire_length_um,2.43724e+06
meizhou_dsp_overrun,bench_ring_peak,192
meizhou_dsp_overrun,bench_step_cycles,8
meizhou_dsp_overrun,cell_area_um2,658856
meizhou_dsp_overrun,core_area_um2,1.90749e+06
meizhou_dsp_overrun,die_area_um2,1.96786e+06
meizhou_dsp_overrun,die_aspect,1.242
meizhou_dsp_overrun,excepted_endpoints,4820
meizhou_dsp_overrun,exceptions,10
meizhou_dsp_overrun,hold_slack_ns,0.053662
meizhou_dsp_overrun,max_delays_ns,67.407
meizhou_dsp_overrun,period_ns,7.407
meizhou_dsp_overrun,power_mw,16.5548
meizhou_dsp_overrun,setup_slack_ns,0.360687
meizhou_dsp_overrun,synth_cells,25466
meizhou_dsp_overrun,timed_endpoints,28702
meizhou_dsp_overrun,wire_length_um,2.29846e+06
meizhou_dsp_ring,bench_ring_peak,192
meizhou_dsp_ring,bench_step_cycles,8
meizhou_dsp_ring,cell_area_um2,638056
meizhou_dsp_ring,core_area_um2,1.90749e+06
meizhou_dsp_ring,die_area_um2,1.96786e+06
meizhou_dsp_ring,die_aspect,1.242
meizhou_dsp_ring,excepted_endpoints,4818
meizhou_dsp_ring,exceptions,10
meizhou_dsp_ring,hold_slack_ns,0.080981
meizhou_dsp_ring,max_delays_ns,67.407
meizhou_dsp_ring,period_ns,7.407
meizhou_dsp_ring,power_mw,15.2322
meizhou_dsp_ring,setup_slack_ns,0.448662
meizhou_dsp_ring,synth_cells,25025
meizhou_dsp_ring,timed_endpoints,28698
meizhou_dsp_ring,wire_length_um,2.26608e+06
meizhou_dsp_timing,bench_ring_peak,192
meizhou_dsp_timing,bench_step_cycles,8
meizhou_dsp_timing,cell_area_um2,638525
meizhou_dsp_timing,core_area_um2,1.90749e+06
meizhou_dsp_timing,die_area_um2,1.96786e+06
meizhou_dsp_timing,die_aspect,1.242
meizhou_dsp_timing,excepted_endpoints,4818
meizhou_dsp_timing,exceptions,10
meizhou_dsp_timing,hold_slack_ns,0.062401
meizhou_dsp_timing,max_delays_ns,67.407
meizhou_dsp_timing,period_ns,7.407
meizhou_dsp_timing,power_mw,15.4554
meizhou_dsp_timing,setup_slack_ns,0.24535
meizhou_dsp_timing,synth_cells,25025
meizhou_dsp_timing,timed_endpoints,28698
meizhou_dsp_timing,wire_length_um,2.26669e+06
