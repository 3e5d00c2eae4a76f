set ::clock_tree_built 1
source [file dirname [info script]]/views_corners.tcl
open_stage 10_route

# routing resources as in the route stage
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# misses on the extracted layout
proc misses {} {
    set found {}
    foreach {side command} {setup -max hold -min} {
        with_output_to_variable text [list report_worst_slack $command -digits 4]
        if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
            error "eco: no worst $side slack in: $text"
        }
        if {$slack < 0.0} {
            lappend found "$side [format %.3f $slack] ns"
        }
    }
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set limits [regexp -all -line {VIOLATED} $text]
    if {$limits} {
        lappend found "$limits limit violations"
    }
    return $found
}

read_extracted 11_eco
set before [misses]
puts "eco: before [expr {[llength $before] ? [join $before {, }] : {nothing fails}}]"

# repair rounds
# Each round repairs on the extracted wires, routes the touched nets again and extracts once more.
# The repair extracts at nominal capacitance, which reads setup about 0.2 ns better than the slow
# corner's 1.12 times and hold about 0.03 ns worse than the fast corner's 0.88, hence its margins.
if {[llength $before]} {
    repair_routed 3 0.25 0.05
    read_extracted 11_eco
    set after [misses]
    puts "eco: after [expr {[llength $after] ? [join $after {, }] : {nothing fails}}]"
}

if {[llength $before] && [llength $after]} {
    puts "eco: WARNING misses remain for the sign-off to judge"
}
check_antennas -report_file $results/11_eco_antenna.rpt
save_stage 11_eco
