set step $::env(ROUTE_STEP)
set ::clock_tree_built 1
source [file dirname [info script]]/views_corners.tcl
open_stage [dict get {global 8_cts detail 9_groute} $step]

# routing resources
# The channel's east mouth carries about 240 nets on its 380 tracks of Metal3 and Metal5, and the
# X gap about 70 on its 166 of Metal2 and Metal4. The shares kept back for pin access are smaller than
# the placement's 0.65, 0.5 and 0.15, at which about 50 tracks overflow near the mouth.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_routing_layers -signal Metal2-Metal5

# global route and its overflow
# The congestion report keeps the markers of an earlier route where the last one left none, so the
# router's own count is read instead.
proc global_route_overflow {} {
    with_output_to_variable text {global_route -congestion_report_file $::results/9_groute_congestion.rpt}
    puts -nonewline $text
    set edges 0
    set tracks 0
    regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $text -> edges tracks
    puts "global route overflow $tracks tracks on $edges gcell edges"
    list $tracks $edges
}

if {$step eq "global"} {
    global_route_overflow

    # repair on global routes
    # Extraction reads the SRAM nets heavier than the global routes, so slew and load keep a fifth in hand.
    # Synthesized for 7.407 ns, the compare-select loop has 6.4 ns of small cells, and the routed
    # layout read its setup 0.16 ns below this estimate (run 035), so setup is repaired to 0.35 ns here
    # for the release's goal of 0.200 ns. A repair to 0.45 ns gave +0.374 ns at sign-off but 6,763
    # buffers and inverters, over the bound of 6,697 (run 036). Setup repair is therefore cut to
    # steps that change a few cells at a time, each one timed, for the ends under the margin. Its
    # buffering pass runs whether or not an end misses, and in release 6.0 it put 525 buffers on
    # metric paths that already met (runs 043 and 045). OpenROAD's repair_timing has no option for
    # such steps, so the hook file supplies it.
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.35 {*}[stepwise_setup_repair_options]
    repair_timing -hold -hold_margin 0.05

    # power recovery
    # Cells on paths that keep slack beyond the setup margin after repair are sized down, and
    # buffers that no longer pay are taken out.
    repair_timing -recover_power 100 -setup_margin 0.35 -hold_margin 0.05
    detailed_placement
    check_placement

    # crowding left by the repairs
    # Buffers of the repairs can push a crowded corner of the band over by a track or two. The
    # placement is then annealed for room to route, with the timer watching, and routed again.
    lassign [global_route_overflow] tracks edges
    for {set round 1} {$tracks && $round <= 3} {incr round} {
        improve_placement
        check_placement
        lassign [global_route_overflow] tracks edges
    }

    # no detailed routing on an overflow
    if {$tracks} {
        error "route: the global route overflows by $tracks tracks on $edges gcell edges"
    }

    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    save_stage 9_groute
} else {
    # Signal wires keep off Metal1 but for pin access: along the SRAM edges they broke the kit's wide
    # Metal1 spacing to the macros' own metal, which their LEF covers only as one obstruction.
    # The router cures antennas with jumpers as it goes. Diodes come only for what it leaves, because
    # diodes placed on the global routes pushed the crowded mouth of the channel back into overflow.
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $results/10_route_drc.rpt -verbose 1
    if {[check_antennas -report_file $results/10_route_antenna.rpt]} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_placement
        global_connect
        detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
            -output_drc $results/10_route_drc.rpt -verbose 1
        check_antennas -report_file $results/10_route_antenna.rpt
    }
    save_stage 10_route
}
