set start 7_place
source [file dirname [info script]]/setup.tcl
set reports $results/report
file mkdir $reports

estimate_parasitics -placement

# constraints
check_setup -verbose > $reports/check_setup.rpt

# slack by path group
set summary [open $reports/summary.txt w]
foreach group {clk hclk acs_loop asynchronous {path delay}} {
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
    set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    puts $summary [format "setup %-13s wns %8.3f ns  tns %10.3f ns  failing %d" $group $wns $tns [llength $failing]]
}
puts $summary [format "setup %-13s wns %8.3f ns  tns %10.3f ns" all [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# worst paths
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/setup_paths.rpt
report_checks -path_delay max -path_group acs_loop -group_path_count 3 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/acs_loop.rpt

# area and utilisation
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary [format "cells %d  cell area %.0f um2  macro area %.0f um2" $cells $cell_area $macro_area]
puts $summary [format "die %.2f x %.2f um  core %.2f x %.2f um  utilisation %.1f%%" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# routing estimate
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
set channel [open $reports/congestion.rpt]
set edges 0
set overflow 0
foreach {-> capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]] {
    if {$usage > $capacity} {
        incr edges
        incr overflow [expr {$usage - $capacity}]
    }
}
close $channel
puts $summary "global route overflow $overflow tracks on $edges gcell edges"
close $summary
