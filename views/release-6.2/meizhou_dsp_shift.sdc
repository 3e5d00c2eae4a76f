# written by make views (flow/views_sdc.tcl) from the routed layout, mode shift
# make release-views copies it into views/
current_design meizhou_dsp
create_clock -name clk -period 40.000000 [get_ports {clk}]
set_clock_uncertainty -setup 0.220000 clk
set_clock_uncertainty -hold 0.050000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name hclk -period 40.000000 [get_ports {hclk}]
set_clock_uncertainty -setup 0.600000 hclk
set_clock_uncertainty -hold 0.050000 hclk
set_propagated_clock [get_clocks {hclk}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[0]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[0]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[10]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[10]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[1]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[1]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[2]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[2]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[3]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[3]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[4]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[4]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[5]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[5]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[6]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[6]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[7]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[7]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[8]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[8]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[9]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_addr[9]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_req}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_req}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[0]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[0]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[10]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[10]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[11]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[11]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[12]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[12]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[13]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[13]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[14]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[14]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[15]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[15]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[16]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[16]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[17]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[17]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[18]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[18]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[19]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[19]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[1]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[1]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[20]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[20]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[21]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[21]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[22]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[22]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[23]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[23]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[24]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[24]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[25]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[25]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[26]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[26]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[27]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[27]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[28]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[28]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[29]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[29]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[2]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[2]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[30]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[30]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[31]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[31]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[3]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[3]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[4]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[4]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[5]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[5]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[6]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[6]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[7]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[7]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[8]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[8]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[9]}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_wdata[9]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_we}]
set_input_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_we}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {hrst_n}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tready}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tready}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[10]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[10]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[11]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[11]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[12]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[12]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[13]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[13]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[14]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[14]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[15]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[15]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[16]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[16]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[17]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[17]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[18]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[18]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[19]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[19]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[1]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[1]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[20]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[20]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[21]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[21]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[22]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[22]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[23]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[23]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[24]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[24]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[25]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[25]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[26]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[26]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[27]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[27]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[28]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[28]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[29]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[29]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[2]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[2]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[30]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[30]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[31]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[31]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[3]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[3]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[4]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[4]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[5]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[5]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[6]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[6]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[7]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[7]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[8]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[8]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[9]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tdata[9]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tlast}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tlast}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 8.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_ack}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_ack}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[0]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[0]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[10]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[10]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[11]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[11]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[12]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[12]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[13]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[13]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[14]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[14]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[15]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[15]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[16]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[16]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[17]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[17]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[18]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[18]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[19]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[19]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[1]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[1]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[20]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[20]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[21]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[21]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[22]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[22]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[23]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[23]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[24]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[24]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[25]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[25]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[26]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[26]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[27]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[27]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[28]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[28]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[29]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[29]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[2]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[2]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[30]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[30]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[31]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[31]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[3]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[3]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[4]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[4]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[5]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[5]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[6]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[6]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[7]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[7]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[8]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[8]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[9]}]
set_output_delay 10.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {host_rdata[9]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[0]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[0]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[10]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[10]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[11]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[11]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[12]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[12]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[13]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[13]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[14]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[14]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[15]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[15]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[16]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[16]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[17]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[17]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[18]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[18]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[19]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[19]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[1]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[1]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[20]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[20]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[21]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[21]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[22]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[22]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[23]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[23]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[24]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[24]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[25]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[25]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[26]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[26]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[27]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[27]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[28]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[28]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[29]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[29]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[2]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[2]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[30]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[30]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[31]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[31]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[3]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[3]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[4]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[4]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[5]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[5]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[6]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[6]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[7]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[7]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[8]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[8]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[9]}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tdata[9]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tlast}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tlast}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tvalid}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {m_axis_tvalid}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tready}]
set_output_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {s_axis_tready}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 8.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.000000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 8.000000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_hif.u_host.wdata_h[24]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
group_path -name acs_loop\
    -from [list [get_cells {u_pmf.g_bank[0].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[9]$_DFF_P_}]]\
    -to [list [get_cells {u_pmf.g_bank[0].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[0].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[1].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[2].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[3].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[4].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[5].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[6].g_entry[7].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[0].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[1].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[2].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[3].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[4].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[5].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[6].stored[9]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[0]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[10]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[11]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[12]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[13]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[14]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[15]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[1]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[2]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[3]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[4]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[5]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[6]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[7]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[8]$_DFF_P_}]\
           [get_cells {u_pmf.g_bank[7].g_entry[7].stored[9]$_DFF_P_}]]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_hif.u_host.host_rdata[0]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[10]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[11]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[12]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[13]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[14]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[15]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[16]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[17]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[18]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[19]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[1]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[20]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[21]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[22]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[23]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[24]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[25]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[26]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[27]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[28]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[29]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[2]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[30]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[31]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[3]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[4]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[5]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[6]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[7]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[8]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[9]$_DFF_P_/D}]] 40.000000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {hclk}]\
    -to [list [get_pins {u_hif.u_core.addr_c[0]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[10]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[11]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[1]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[2]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[3]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[4]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[5]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[6]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[7]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[8]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[9]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[0]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[10]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[11]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[12]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[13]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[14]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[15]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[16]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[17]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[18]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[19]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[1]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[20]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[21]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[22]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[23]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[24]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[25]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[26]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[27]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[28]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[29]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[2]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[30]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[31]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[3]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[4]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[5]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[6]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[7]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[8]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[9]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.we_c$_DFF_P_/D}]] 40.000000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {hrst_n}]\
           [get_ports {rst_n}]]\
    -to [get_clocks {clk}] 40.000000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {hrst_n}]\
           [get_ports {rst_n}]]\
    -to [get_clocks {hclk}] 40.000000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_crg.u_core_in_hclk.sync_q1$_DFF_P_/D}]\
           [get_pins {u_crg.u_host_sync.sync_q1$_DFF_PN0_/D}]\
           [get_pins {u_hif.u_ack_sync.sync_q1$_DFF_PN0_/D}]] 40.000000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_crg.u_core_sync.sync_q1$_DFF_P_/D}]\
           [get_pins {u_crg.u_host_in_clk.sync_q1$_DFF_P_/D}]\
           [get_pins {u_hif.u_req_sync.sync_q1$_DFF_PN0_/D}]] 40.000000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_hif.u_host.host_rdata[0]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[10]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[11]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[12]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[13]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[14]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[15]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[16]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[17]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[18]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[19]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[1]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[20]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[21]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[22]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[23]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[24]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[25]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[26]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[27]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[28]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[29]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[2]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[30]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[31]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[3]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[4]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[5]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[6]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[7]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[8]$_DFF_P_/D}]\
           [get_pins {u_hif.u_host.host_rdata[9]$_DFF_P_/D}]]
set_false_path -hold\
    -from [get_clocks {hclk}]\
    -to [list [get_pins {u_hif.u_core.addr_c[0]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[10]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[11]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[1]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[2]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[3]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[4]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[5]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[6]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[7]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[8]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.addr_c[9]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[0]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[10]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[11]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[12]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[13]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[14]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[15]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[16]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[17]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[18]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[19]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[1]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[20]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[21]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[22]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[23]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[24]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[25]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[26]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[27]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[28]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[29]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[2]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[30]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[31]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[3]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[4]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[5]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[6]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[7]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[8]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.wdata_c[9]$_DFF_P_/D}]\
           [get_pins {u_hif.u_core.we_c$_DFF_P_/D}]]
set_false_path -hold\
    -from [list [get_ports {hrst_n}]\
           [get_ports {rst_n}]]
set_false_path -hold\
    -to [list [get_pins {u_crg.u_core_in_hclk.sync_q1$_DFF_P_/D}]\
           [get_pins {u_crg.u_core_sync.sync_q1$_DFF_P_/D}]\
           [get_pins {u_crg.u_host_in_clk.sync_q1$_DFF_P_/D}]\
           [get_pins {u_crg.u_host_sync.sync_q1$_DFF_PN0_/D}]\
           [get_pins {u_hif.u_ack_sync.sync_q1$_DFF_PN0_/D}]\
           [get_pins {u_hif.u_req_sync.sync_q1$_DFF_PN0_/D}]]
set_load -pin_load 0.010000 [get_ports {host_ack}]
set_load -pin_load 0.010000 [get_ports {m_axis_tlast}]
set_load -pin_load 0.010000 [get_ports {m_axis_tvalid}]
set_load -pin_load 0.010000 [get_ports {s_axis_tready}]
set_load -pin_load 0.010000 [get_ports {host_rdata[31]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[30]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[29]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[28]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[27]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[26]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[25]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[24]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[23]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[22]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[21]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[20]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[19]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[18]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[17]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[16]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[15]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[14]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[13]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[12]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[11]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[10]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[9]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[8]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[7]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[6]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[5]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[4]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[3]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[2]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[1]}]
set_load -pin_load 0.010000 [get_ports {host_rdata[0]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[31]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[30]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[29]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[28]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[27]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[26]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[25]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[24]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[23]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[22]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[21]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[20]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[19]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[18]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[17]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[16]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[15]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[14]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[13]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[12]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[11]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[10]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[9]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[8]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[7]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[6]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[5]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[4]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[3]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[2]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[1]}]
set_load -pin_load 0.010000 [get_ports {m_axis_tdata[0]}]
set_load -pin_load 0.010000 [get_ports {scan_out[7]}]
set_load -pin_load 0.010000 [get_ports {scan_out[6]}]
set_load -pin_load 0.010000 [get_ports {scan_out[5]}]
set_load -pin_load 0.010000 [get_ports {scan_out[4]}]
set_load -pin_load 0.010000 [get_ports {scan_out[3]}]
set_load -pin_load 0.010000 [get_ports {scan_out[2]}]
set_load -pin_load 0.010000 [get_ports {scan_out[1]}]
set_load -pin_load 0.010000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_req}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_we}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {hrst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {m_axis_tready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tlast}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_addr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_addr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_addr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_addr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_addr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_addr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_addr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_addr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_addr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_addr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_addr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {host_wdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {s_axis_tdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
