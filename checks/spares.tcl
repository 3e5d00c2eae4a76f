source [file join [file dirname [info script]] .. flow views.tcl]
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set failures {}
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# plan and mix
# A group's cells may stand no further than 40 um from its site: it is laid in rows 30 um wide and
# the legaliser packs it among the logic.
set reach [ord::microns_to_dbu 40.0]
set bound_um 250.0
set plan {}
set channel [open $::env(SPARE_PLAN)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lassign [split $line \t] group unit x y name master
    dict set plan $name [list $group $unit [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $master]
    dict set sites $group [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}
close $channel
# spares that an ECO used
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set channel [open $::env(SPARES_USED)]
    foreach name [split [string trim [read $channel]] \n] {
        if {![dict exists $plan $name]} {
            fail "used spare $name is not in the plan"
        }
        dict set used $name 1
    }
    close $channel
}

set mix {}
set channel [open [file join [file dirname [info script]] .. flow spare_mix.tsv]]
foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} {
        lassign [split $line \t] master count
        dict set mix $master $count
    }
}
close $channel
if {![dict size $plan]} {
    fail "the plan holds no spare"
}

# each group's mix
dict for {group site} $sites {
    set counts {}
    dict for {name entry} $plan {
        if {[lindex $entry 0] eq $group && ![string match sg13g2_tie* [lindex $entry 4]]} {
            dict incr counts [lindex $entry 4]
        }
    }
    if {[lsort -stride 2 $counts] ne [lsort -stride 2 $mix]} {
        fail "$group plans $counts, not the mix"
    }
}

proc tie_driven {net group} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set name [[$iterm getInst] getName]
            return [expr {[dict exists $::plan $name] && [lindex [dict get $::plan $name] 0] eq $group \
                && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
        }
    }
    return 0
}

# every planned cell: present, unresized, placed by its site, inputs tied, output open
set checked 0
dict for {name entry} $plan {
    lassign $entry group unit x y master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is missing"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        fail "$name is [[$inst getMaster] getName], planned $master"
    }
    if {![$inst isPlaced]} {
        fail "$name is not placed"
    }
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance > $reach} {
        fail [format "%s stands %.1f um from its group's site" $name [expr {$distance / $dbu}]]
    }
    if {[dict exists $used $name]} {
        incr checked
        continue
    }
    set tie [string match sg13g2_tie* $master]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$tie} {
                if {$net eq "NULL"} {
                    fail "$name/$pin drives nothing"
                    continue
                }
                foreach load [$net getITerms] {
                    set load_name [[$load getInst] getName]
                    if {$load ne $iterm && [dict exists $used $load_name]} {
                        continue
                    }
                    if {$load ne $iterm && (![dict exists $plan $load_name] || [lindex [dict get $plan $load_name] 0] ne $group)} {
                        fail "$name/$pin drives $load_name/[[$load getMTerm] getName] outside its group"
                    }
                }
                if {[llength [$net getITerms]] - 1 > 8} {
                    fail "$name/$pin drives [expr {[llength [$net getITerms]] - 1}] pins, over the fanout limit of 8"
                }
                if {[llength [$net getBTerms]]} {
                    fail "$name/$pin reaches a port"
                }
            } elseif {$pin eq "GCLK"} {
                # the spare clock gate clocks its group's flops, and nothing else
                if {$net eq "NULL" || [llength [$net getBTerms]]} {
                    fail "$name/GCLK clocks no spare flop"
                    continue
                }
                foreach load [$net getITerms] {
                    set load_name [[$load getInst] getName]
                    if {$load ne $iterm && ([[$load getMTerm] getName] ne "CLK" || ![dict exists $plan $load_name]
                            || [lindex [dict get $plan $load_name] 0] ne $group)} {
                        fail "$name/GCLK drives $load_name/[[$load getMTerm] getName] outside its group's flops"
                    }
                }
            } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                fail "$name/$pin is connected to [$net getName]"
            }
        } elseif {$pin eq "CLK"} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
                fail "$name/CLK is on no clock net"
            }
        } elseif {$net eq "NULL" || ![tie_driven $net $group]} {
            fail "$name/$pin is not tied by its group"
        }
    }
    incr checked
}

# clearance of the laid groups
# A site keeps 30 um from the macros and the core edge, but the laid cells shift from it, so the
# outline of each group's cells is held to the macros' 10 um halo and to the core edge.
set halo [ord::microns_to_dbu 10.0]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "the layout holds no macro"
}

set outlines {}
dict for {name entry} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set group [lindex $entry 0]
    if {[dict exists $outlines $group]} {
        lassign [dict get $outlines $group] left bottom right top
        dict set outlines $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    } else {
        dict set outlines $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The gap is the larger of the x and y gaps, since the halo is a rectangle around the macro.
set closest_macro [list Inf "" ""]
set closest_edge [list Inf ""]
dict for {group outline} $outlines {
    lassign $outline left bottom right top
    set clearance Inf
    set nearest ""
    foreach macro $macros {
        set box [$macro getBBox]
        set gap [expr {max([$box xMin] - $right, $left - [$box xMax], [$box yMin] - $top, $bottom - [$box yMax])}]
        if {$gap < $clearance} {
            set clearance $gap
            set nearest [$macro getName]
        }
    }
    set edge [expr {min($left - [$core xMin], [$core xMax] - $right, $bottom - [$core yMin], [$core yMax] - $top)}]
    puts [format "spares: %s clears %s by %.2f um and the core edge by %.2f um" \
        $group $nearest [expr {$clearance / double($dbu)}] [expr {$edge / double($dbu)}]]
    if {$clearance < $halo} {
        fail [format "%s stands %.2f um from %s, inside its %.0f um halo" \
            $group [expr {$clearance / double($dbu)}] $nearest [expr {$halo / double($dbu)}]]
    }
    if {$edge <= 0} {
        fail [format "%s reaches the core edge, clearance %.2f um" $group [expr {$edge / double($dbu)}]]
    }
    if {$clearance < [lindex $closest_macro 0]} {
        set closest_macro [list $clearance $group $nearest]
    }
    if {$edge < [lindex $closest_edge 0]} {
        set closest_edge [list $edge $group]
    }
}
if {[dict size $outlines] && [llength $macros]} {
    puts [format "spares: closest to a macro %s, %.2f um from %s (halo %.0f um); closest to the core edge %s, %.2f um" \
        [lindex $closest_macro 1] [expr {[lindex $closest_macro 0] / double($dbu)}] [lindex $closest_macro 2] \
        [expr {$halo / double($dbu)}] [lindex $closest_edge 1] [expr {[lindex $closest_edge 0] / double($dbu)}]]
}

# reach of the groups
# Every functional cell has a group within the stated distance of it.
set worst 0.0
set worst_cell ""
set functional 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    incr functional
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest Inf
    dict for {group site} $sites {
        set nearest [expr {min($nearest, hypot($cx - [lindex $site 0], $cy - [lindex $site 1]))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
set worst_um [expr {$worst / $dbu}]
puts [format "spares: %d planned cells in %d groups checked, %d of them used; farthest functional cell %s,\
 %.0f um in a straight line from a group's site (reach %.0f um)" \
    $checked [dict size $sites] [dict size $used] $worst_cell $worst_um $bound_um]
if {$worst_um > $bound_um} {
    fail [format "%s lies %.0f um in a straight line from the nearest group's site, over %.0f um" $worst_cell $worst_um $bound_um]
}

# share of the placed cells, ties included
set share [expr {100.0 * [dict size $plan] / ($functional + [dict size $plan])}]
# Added spares also add to the placed cells, so the ceiling is 3/97 of the functional cells.
set ceiling [expr {3 * $functional / 97}]
set margin [expr {$ceiling - [dict size $plan]}]
puts [format "spares: %d of %d placed cells, %.2f%%, %d cells %s the 3 %% ceiling" [dict size $plan] \
    [expr {$functional + [dict size $plan]}] $share [expr {abs($margin)}] [expr {$margin < 0 ? "over" : "under"}]]
if {$share < 1.0 || $share > 3.0} {
    fail [format "spares take %.2f%% of the placed cells, outside 1%% to 3%%" $share]
}

if {[llength $failures]} {
    puts "spares: [llength $failures] faults"
    exit 1
}
puts "spares passed"
