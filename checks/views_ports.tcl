source [file join [file dirname [info script]] .. flow views.tcl]
set corner $::env(CHECK_CORNER)
suppress_message STA 1010

# the libraries that the view was written with, and the routed layout
set corner_files [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
} $corner]
read_liberty [view lib [lindex $corner_files 0] sg13g2_stdcell]
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/$sram[lindex $corner_files 1]
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the model's constraints without the port delays, which give way to zero delays at the clock pins
set channel [open $::env(MODEL_SDC)]
set command ""
foreach line [split [read $channel] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {![regexp {^\s*set_(input|output)_delay\s} $command]} {
        uplevel #0 $command
    }
    set command ""
}
close $channel
set spef $::env(RESULTS)/final_$corner.spef
if {![file exists $spef]} {
    puts "FAIL no parasitics $spef"
    exit 1
}
read_spef $spef

proc ns {seconds} {
    format %.5f [sta::time_sta_ui $seconds]
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports [get_full_name [get_property $clock sources]]
}
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set outputs [all_outputs]
set out [open $::env(PORT_TIMES) w]

# One clock at a time, as the model's arcs relate each port to one clock. A bounded path counts
# from the pin without the clock latency, as its set_max_delay -ignore_clock_latency does.
foreach clock [all_clocks] {
    set name [get_name $clock]

    # clock to output, launched by this clock alone
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach side {max min} {
                set arrivals {}
                foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
                    set launch [get_property $end startpoint_clock]
                    if {$launch in {"" NULL} || [get_name $launch] ne $name} continue
                    if {[[get_property $end startpoint] is_top_level_port]} continue
                    lappend arrivals [ns [$end data_arrival_time]]
                }
                if {[llength $arrivals]} {
                    puts $out [join [list c2q_$side [get_full_name $port] $name $edge [tcl::mathfunc::$side {*}$arrivals]] \t]
                }
            }
        }
    }

    # setup and hold at the inputs, and paths through to the outputs
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        foreach edge {rise fall} {
            foreach {side check} {max setup min hold} {
                set worst {}
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                    set arrival [ns [$end data_arrival_time]]
                    if {[[$end pin] is_top_level_port]} {
                        set edge_out [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
                        puts $out [join [list through_$side [get_full_name $port] $name $edge [get_full_name [$end pin]] $edge_out $arrival] \t]
                        continue
                    }
                    if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $name} continue
                    set latency [expr {[$end is_path_delay] ? 0.0 : [ns [$end target_clk_delay]]}]
                    set margin [ns [$end margin]]
                    set figure [expr {$side eq "max" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
                    if {$worst eq "" || $figure > [lindex $worst 0]} {
                        set worst [list $figure [get_full_name [$end pin]]]
                    }
                }
                if {$worst ne ""} {
                    puts $out [join [list $check [get_full_name $port] $name $edge [format %.5f [lindex $worst 0]] [lindex $worst 1]] \t]
                }
            }
        }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}
close $out
puts "port timing at $corner written to $::env(PORT_TIMES)"
