source [file join [file dirname [info script]] timing_setup.tcl]

# compare-select loop at the slow corner
with_output_to_variable text report_checks -path_delay max -path_group acs_loop \
    -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded
puts $text
# the report can hold other groups' paths too, so only paths of the group are counted
set slacks {}
foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    if {![regexp -line {^Path Group: acs_loop$} $path]} {
        continue
    }
    if {[regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> slack]} {
        lappend slacks $slack
    }
}
if {![llength $slacks]} {
    puts "FAIL no path of the group acs_loop is reported at $corner"
    exit 1
}
set worst [tcl::mathfunc::min {*}$slacks]
if {$worst < 0.0} {
    puts [format "FAIL acs_loop misses setup at %s by %.3f ns" $corner [expr {-$worst}]]
    exit 1
}
puts [format "acs_loop at %s: worst setup slack %.3f ns over %d paths" $corner $worst [llength $slacks]]
