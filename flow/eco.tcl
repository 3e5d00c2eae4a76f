set ::clock_tree_built 1
source [file dirname [info script]]/views_corners.tcl
open_stage 10_route

# routing resources as in the route stage
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# misses on the extracted layout
# Setup counts as missed under the release's goal of +0.200 ns, which this extraction reads as the
# sign-off does; hold under zero.
set ::setup_goal 0.200
proc misses {} {
    set found {}
    foreach {side command bar} [list setup -max $::setup_goal hold -min 0.0] {
        with_output_to_variable text [list report_worst_slack $command -digits 4]
        if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
            error "eco: no worst $side slack in: $text"
        }
        puts "eco: worst $side slack [format %.3f $slack] ns"
        if {$slack < $bar} {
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
# corner's 1.12 times and hold about 0.03 ns worse than the fast corner's 0.88, hence its margins:
# 0.45 ns of setup there for the goal's 0.200 ns and some in hand, where setup is what missed.
if {[llength $before]} {
    set setup_margin [expr {[string match *setup* $before] ? 0.45 : 0.0}]
    repair_routed 3 $setup_margin 0.05
    read_extracted 11_eco
    set after [misses]
    puts "eco: after [expr {[llength $after] ? [join $after {, }] : {nothing fails}}]"
}

if {[llength $before] && [llength $after]} {
    puts "eco: WARNING misses remain for the sign-off to judge"
}
check_antennas -report_file $results/11_eco_antenna.rpt
save_stage 11_eco
