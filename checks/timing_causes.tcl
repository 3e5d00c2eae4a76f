set start $::env(CAUSE_STAGE)
if {$start ne "7_place"} {
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] .. flow setup.tcl]
if {$start eq "9_groute"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# every setup endpoint under the given slack at the slow corner, its worst path
set out [open $::env(CAUSE_TABLE) w]
puts $out "slack\tgroup\tstart\tend\tdata_ns\tcells\tpath"
set count 0
foreach group {clk hclk acs_loop asynchronous {path delay}} {
    set paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $::env(CAUSE_SLACK)]
    foreach path $paths {
        set cells {}
        set first ""
        set last ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_property $pin instance]
            lappend cells "[get_full_name $inst]:[get_property [get_property $inst liberty_cell] name]"
        }
        set points [get_property $path points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        puts $out [format "%.3f\t%s\t%s\t%s\t%.3f\t%d\t%s" [get_property $path slack] $group \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            $data [llength $cells] [join $cells " "]]
        incr count
    }
}
close $out
puts "endpoints under $::env(CAUSE_SLACK) ns: $count"
