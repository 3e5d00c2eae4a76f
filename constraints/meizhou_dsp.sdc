set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "unknown mode $mode"
}

# core clock
set clk_period [expr {$mode eq "shift" ? 40.0 : 7.407}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# host clock
set hclk_period [expr {$mode eq "shift" ? 40.0 : 20.0}]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Each mode holds scan_en and test_mode constant, so shift paths are timed only in shift and the
# reset synchronizers are bypassed only there.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set host_reference [at_mean_arrival hclk]

# register port
set host_inputs [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_ack host_rdata[*]}]
set_input_delay {*}$host_reference -max 10.0 $host_inputs
set_input_delay {*}$host_reference -min 0.0 $host_inputs
set_output_delay {*}$host_reference -max 10.0 $host_outputs
set_output_delay {*}$host_reference -min 0.0 $host_outputs

# soft-symbol input
set sin_inputs [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*]}]
set sin_outputs [get_ports s_axis_tready]
set_input_delay {*}$core_reference -max 3.0 $sin_inputs
set_input_delay {*}$core_reference -min 0.0 $sin_inputs
set_output_delay {*}$core_reference -max 3.3 $sin_outputs
set_output_delay {*}$core_reference -min 0.0 $sin_outputs

# decoded output
set sout_inputs [get_ports m_axis_tready]
set sout_outputs [get_ports {m_axis_tvalid m_axis_tlast m_axis_tdata[*]}]
set_input_delay {*}$core_reference -max 3.0 $sout_inputs
set_input_delay {*}$core_reference -min 0.0 $sout_inputs
set_output_delay {*}$core_reference -max 3.3 $sout_outputs
set_output_delay {*}$core_reference -min 0.0 $sout_outputs

# scan ports
set scan_budget 0.2
foreach {reference bits period} [list $core_reference {0 1 2 3 4 5 6} $clk_period $host_reference {7} $hclk_period] {
    set scan_inputs [get_ports [lmap bit $bits {string cat scan_in\[$bit\]}]]
    set scan_outputs [get_ports [lmap bit $bits {string cat scan_out\[$bit\]}]]
    set_input_delay {*}$reference -max [expr {$scan_budget * $period}] $scan_inputs
    set_input_delay {*}$reference -min 0.0 $scan_inputs
    set_output_delay {*}$reference -max [expr {$scan_budget * $period}] $scan_outputs
    set_output_delay {*}$reference -min 0.0 $scan_outputs
}

# asynchronous resets
# rst_n and hrst_n assert at any time and are released through synchronizers, and they also gate
# host_ack, s_axis_tready and m_axis_tvalid directly. Their spread is bounded by one period of the
# clock that each path ends on.
set_input_delay {*}$core_reference 0.0 [get_ports rst_n]
set_input_delay {*}$host_reference 0.0 [get_ports hrst_n]
foreach {clock period} [list clk $clk_period hclk $hclk_period] {
    set_max_delay -ignore_clock_latency -from [get_ports {rst_n hrst_n}] -to [get_clocks $clock] $period
}
# no hold relation to an asynchronous input
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# clock crossings
proc matching {pattern objects} {
    set found {}
    foreach object $objects {
        if {[string match $pattern [get_full_name $object]]} {
            lappend found $object
        }
    }
    if {![llength $found]} {
        error "no object matches $pattern"
    }
    return $found
}

foreach {clock period} [list clk $clk_period hclk $hclk_period] {
    set first_stages [matching *sync_q1*/D [all_registers -clock $clock -data_pins]]
    # A synchronizer's first stage may go metastable, so only the wire into it is bounded, by one period
    # of the clock that samples it.
    set_max_delay -ignore_clock_latency -to $first_stages $period
    # hold across unrelated clocks is meaningless
    set_false_path -hold -to $first_stages
}

# host fields and read data
# The core copies the host's address, data and write flag on the first synchronized request, and the
# host side takes the read data only on the synchronized acknowledge. Both words are then stable for
# two periods of the capturing clock, so one of its periods bounds the wire across.
set field_copies [get_pins {u_hif.u_core.we_c*/D u_hif.u_core.addr_c*/D u_hif.u_core.wdata_c*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $field_copies $clk_period
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to $field_copies
set read_copies [get_pins {u_hif.u_host.host_rdata*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $read_copies $hclk_period
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to $read_copies

# compare-select loop
set metric_registers [matching u_pmf.g_bank* [all_registers -cells]]
# the loop through the metric file is reported as a group of its own
group_path -name acs_loop -from $metric_registers -to $metric_registers
