set ::clock_tree_built 1
source [file dirname [info script]]/views_corners.tcl
source [file dirname [info script]]/eco_common.tcl
open_stage 0_start
set report [open $results/2_edit.txt w]

eco_routing_resources

# patch list of the changed cones
set endpoints {}
set cells {}
set reads {}
set channel [open $::env(ECO_PATCH_LIST)]
foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
        endpoint {lappend endpoints [lrange $line 1 end]}
        cell {lappend cells [lrange $line 1 end]}
        reads {lappend reads [lrange $line 1 end]}
        "" {}
        default {error "eco: unread line in the patch list: $line"}
    }
}
close $channel
if {![llength $endpoints] || ![llength $cells]} {
    error "eco: the patch list has no endpoint or no gate"
}

# Every net that the patch reads must still come from the same driver in the start, since the
# patch was derived in another session.
foreach item $reads {
    lassign $item name source
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of the patch is not in the start"
    }
    set found [driver $net]
    set actual [expr {$found eq "" ? "PORT" : [pin_name $found]}]
    if {$actual ne $source} {
        error "eco: net $name is driven by $actual in the start, not by $source"
    }
}

# edits are routed when the session closes
global_route -start_incremental

# new nets: every output of a patch gate
set new_nets [dict create]
set count 0
foreach cell $cells {
    lassign $cell name master pins
    dict for {pin net} $pins {
        set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict set new_nets $net [odb::dbNet_create $block ring_eco_net_[incr count]]
        }
    }
}

# patch gates
set touched [dict create]
set new_insts {}
set count 0
foreach cell $cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ring_eco_[incr count]]
    lappend new_insts $inst
    dict for {pin net} $pins {
        if {[dict exists $new_nets $net]} {
            set target [dict get $new_nets $net]
        } else {
            set target [$block findNet $net]
            dict set touched [$target getName] $target
        }
        [$inst findITerm $pin] connect $target
    }
    puts $report "added [$inst getName] $master (from $name)"
}

# endpoints move to the patch
set old_nets {}
foreach endpoint $endpoints {
    lassign $endpoint inst_name pin net_name
    if {$inst_name eq "PORT"} {
        error "eco: output port $pin in the patch, which this stage does not move"
    }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $new_nets $net_name]
    lappend old_nets $old
    puts $report "moved $inst_name/$pin from [$old getName] to [[dict get $new_nets $net_name] getName]"
}

# dead gates
# A gate whose outputs reach no pin is removed, and its inputs are looked at in turn. Registers,
# macros and clock gates stay even when unread.
set removed {}
set holes {}
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
        continue
    }
    set source [driver $net]
    if {$source eq ""} {
        continue
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$master isSequential]
            || [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "CLOCK" ? 1 : [continue]}}]]} {
        continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net
                && ([llength [$other getBTerms]] || [llength [lmap pin [$other getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]])} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs $other
        }
    }
    lappend holes [list {*}[$inst getLocation] [$master getWidth]]
    lappend removed "[$inst getName] [$master getName]"
    puts $report "removed [$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
    foreach other $inputs {
        dict set touched [$other getName] $other
        lappend old_nets $other
    }
}

# free sites beside the loads
# Each new gate goes to the nearest run of fill cells that is wide enough, on the rows around the
# pins that it joins, and the fill left over on either side is put back. Every other cell keeps its
# place.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_count 0

proc fill_gap {row x_start x_end} {
    set y [lindex [$row getOrigin] 1]
    set x $x_start
    while {$x < $x_end} {
        foreach name $::fill_masters {
            set master [[ord::get_db] findMaster $name]
            if {$x + [$master getWidth] <= $x_end} {
                break
            }
        }
        set fill [odb::dbInst_create $::block $master ring_eco_fill_[incr ::fill_count]]
        $fill setOrient [$row getOrient]
        $fill setLocation $x $y
        $fill setPlacementStatus PLACED
        dict lappend ::fills $y [list $x [$master getWidth] [$fill getName]]
        set x [expr {$x + [$master getWidth]}]
    }
}

proc row_at {y} {
    foreach row [$::block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            return $row
        }
    }
    error "eco: no row at y $y"
}

# fill cells by row, as {x width name}
set fills [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fills $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
    }
}

proc fill_runs {row} {
    set y [lindex [$row getOrigin] 1]
    set runs {}
    set run {}
    foreach fill [lsort -integer -index 0 [expr {[dict exists $::fills $y] ? [dict get $::fills $y] : {}}]] {
        lassign $fill x width name
        if {[llength $run] && [lindex $run 1] != $x} {
            lappend runs $run
            set run {}
        }
        if {![llength $run]} {
            set run [list $x $x {}]
        }
        lset run 1 [expr {$x + $width}]
        lset run 2 [concat [lindex $run 2] [list $fill]]
    }
    if {[llength $run]} {
        lappend runs $run
    }
    return $runs
}

proc target_of {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED"} {
                lassign [$peer getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return ""
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# gates next to placed pins first, so that gates fed only by other new gates follow them
set waiting $new_insts
while {[llength $waiting]} {
    set next {}
    set placed_any 0
    foreach inst $waiting {
        set target [target_of $inst]
        if {$target eq ""} {
            lappend next $inst
            continue
        }
        lassign $target target_x target_y
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach row [$block getRows] {
            lassign [$row getOrigin] row_x row_y
            if {abs($row_y - $target_y) > 10 * $row_height} {
                continue
            }
            foreach run [fill_runs $row] {
                lassign $run start end run_fills
                if {$end - $start < $width} {
                    continue
                }
                set x [expr {$row_x + round(($target_x - $row_x) / double($site_width)) * $site_width}]
                set x [expr {min(max($x, $start), $end - $width)}]
                set cost [expr {abs($x - $target_x) + abs($row_y - $target_y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row $x $run]
                }
            }
        }
        if {![llength $best]} {
            error "eco: no free sites for [$inst getName] near $target_x $target_y"
        }
        lassign $best cost row x run
        lassign $run start end run_fills
        set row_y [lindex [$row getOrigin] 1]
        foreach fill $run_fills {
            lassign $fill fill_x fill_width fill_name
            set fill_end [expr {$fill_x + $fill_width}]
            if {$fill_end <= $x || $fill_x >= $x + $width} {
                continue
            }
            set fill_inst [$block findInst $fill_name]
            puts $report "removed $fill_name [[$fill_inst getMaster] getName] under [$inst getName]"
            odb::dbInst_destroy $fill_inst
            dict set fills $row_y [lsearch -all -inline -not -exact [dict get $fills $row_y] $fill]
            if {$fill_x < $x} {
                fill_gap $row $fill_x $x
            }
            if {$fill_end > $x + $width} {
                fill_gap $row [expr {$x + $width}] $fill_end
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        puts $report [format "placed %s at %.2f %.2f um, %.2f um from its pins' centre" [$inst getName] \
            [expr {$x / 1000.0}] [expr {$row_y / 1000.0}] [expr {$cost / 1000.0}]]
        set placed_any 1
    }
    if {!$placed_any} {
        error "eco: [llength $next] new gates join no placed pin"
    }
    set waiting $next
}

# holes of the removed gates
foreach hole $holes {
    lassign $hole x y width
    fill_gap [row_at $y] $x [expr {$x + $width}]
}
global_connect
check_placement

# the touched nets lose their wires and are routed again
destroy_wires [concat [dict values $touched] [dict values $new_nets]]
global_route -end_incremental
puts $report "nets rerouted: [join [lsort [lmap net [concat [dict values $touched] [dict values $new_nets]] {$net getName}]] { }]"

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $results/2_edit_drc.rpt -verbose 1
if {[check_antennas -report_file $results/2_edit_antenna.rpt]} {
    error "eco: antenna violations on the rerouted nets"
}
close $report
save_stage 2_edit
