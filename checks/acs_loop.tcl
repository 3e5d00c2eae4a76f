source [file join [file dirname [info script]] timing_setup.tcl]

# compare-select loop at the slow corner
set paths [find_timing_paths -path_delay max -path_group acs_loop -group_path_count 5 -endpoint_path_count 1]
if {![llength $paths]} {
    puts "FAIL no path of the group acs_loop is reported at $corner"
    exit 1
}
set slacks {}
foreach path $paths {
    set slack [get_property $path slack]
    lappend slacks $slack
    puts [format "acs_loop path: %.3f ns from %s to %s" $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
set paths {}
report_checks -path_delay max -path_group acs_loop -group_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded
set worst [tcl::mathfunc::min {*}$slacks]
if {$worst < 0.0} {
    puts [format "FAIL acs_loop misses setup at %s by %.3f ns" $corner [expr {-$worst}]]
    exit 1
}
puts [format "acs_loop at %s: worst setup slack %.3f ns over its %d worst paths" $corner $worst [llength $slacks]]
