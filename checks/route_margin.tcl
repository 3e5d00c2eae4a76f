set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow views_corners.tcl]
set stage [expr {[info exists ::env(MARGIN_STAGE)] ? $::env(MARGIN_STAGE) : "8_cts"}]
open_stage $stage
set report [open $results/route_margin.txt w]

proc say {text} {
    puts $text
    puts $::report $text
}

# band geometry from the macros
foreach inst [macros] {
    dict set band [lindex [split [$inst getName] .] 0] [$inst getBBox]
}
foreach name {u_pmem u_xmem0 u_xmem1 u_ymem0 u_ymem1} {
    if {![dict exists $band $name]} {
        error "route margin: macro $name not found"
    }
}
set xmem0 [dict get $band u_xmem0]
set xmem1 [dict get $band u_xmem1]
set ymem1 [dict get $band u_ymem1]
set pmem [dict get $band u_pmem]

# cuts across the band's passages
# The X gap is cut across at mid-height of the upper row, and the hub at the upper row's top edge,
# both counted on the vertical layers. The channel's east mouth is cut upright at the east end of
# u_pmem, counted on the horizontal layers.
set row_middle [expr {([$xmem0 yMin] + [$xmem0 yMax]) / 2}]
set cuts [list \
    gap   y $row_middle [$xmem0 xMax] [$xmem1 xMin] {Metal2 Metal4} 0.48 \
    mouth x [$pmem xMax] [$pmem yMax] [$xmem1 yMin] {Metal3 Metal5} 0.42 \
    hub   y [$xmem1 yMax] [$xmem1 xMax] [$ymem1 xMin] {Metal2 Metal4} 0.48]

proc crossings {guides axis at low high layers} {
    set nets 0
    foreach {net boxes} $guides {
        set hit {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 layer
            if {$layer ni $layers} {
                continue
            }
            if {$axis eq "y"} {
                set across [expr {$y0 < $at && $y1 > $at}]
                set along [expr {$x1 > $low && $x0 < $high}]
            } else {
                set across [expr {$x0 < $at && $x1 > $at}]
                set along [expr {$y1 > $low && $y0 < $high}]
            }
            if {$across && $along} {
                dict set hit $layer 1
            }
        }
        incr nets [dict size $hit]
    }
    return $nets
}

proc read_guides {file} {
    set channel [open $file]
    set guides {}
    set net ""
    set boxes {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "("} {
            set boxes {}
        } elseif {$line eq ")"} {
            lappend guides $net $boxes
        } elseif {[llength $line] == 5} {
            lappend boxes $line
        } elseif {[llength $line] == 1 && $line ne ""} {
            set net $line
        }
    }
    close $channel
    return $guides
}

# one global route at each set of adjustments, with no repair and no annealing
# The flow routes at the first set. The second is the placement's, which leaves the detailed router
# the usual room for pin access, so its overflow shows how much margin the first set hides.
set_routing_layers -signal Metal2-Metal5
foreach {label adjustments} {route {0.1 0.2 0.05} placement {0.65 0.5 0.15}} {
    lassign $adjustments metal2 metal3 upper
    set_global_routing_layer_adjustment Metal2 $metal2
    set_global_routing_layer_adjustment Metal3 $metal3
    set_global_routing_layer_adjustment Metal4-Metal5 $upper
    with_output_to_variable text {global_route -allow_congestion -verbose}
    if {![regexp {GRT-0018\] Total wirelength: (\d+) um} $text -> length]} {
        error "route margin: no wire length in the global route's report"
    }
    set tracks 0
    set edges 0
    if {![regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $text -> edges tracks]} {
        if {![regexp {GRT-0096\] Final congestion report} $text]} {
            error "route margin: no congestion report from the global route"
        }
    }
    say [format "%s adjustments %s: overflow %d tracks on %d gcell edges, wire length %d um" \
        $label [join $adjustments /] $tracks $edges $length]
    if {$label eq "route"} {
        write_guides $results/route_margin.guide
        set guides [read_guides $results/route_margin.guide]
        foreach {name axis at low high layers pitch} $cuts {
            set nets [crossings $guides $axis $at $low $high $layers]
            set capacity [expr {int([ord::dbu_to_microns [expr {$high - $low}]] / $pitch) * [llength $layers]}]
            say [format "%s: %d nets across %.1f um on %s, %d tracks (%.0f%%)" $name $nets \
                [ord::dbu_to_microns [expr {$high - $low}]] [join $layers /] $capacity [expr {100.0 * $nets / $capacity}]]
        }
    }
}
close $report
