source [file join [file dirname [info script]] .. flow views.tcl]
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
    lappend ::failures $message
}
proc um {value} {
    ord::dbu_to_microns $value
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
# Release 1.0's outline, to the database unit: die 1563.36 x 1258.74 um with the core inset by
# 10.08 um in x and 11.34 um in y, and an aspect between 1.20 and 1.30.
set expected {die {0 0 1563360 1258740} core {10080 11340 1553280 1247400}}
foreach {name box} [list die $die core $core] {
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$found ne [dict get $expected $name]} {
        fail "$name area [join $found] dbu, not [dict get $expected $name]"
    }
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 1.20 || $aspect > 1.30} {
    fail [format "die aspect %.3f lies outside 1.20 to 1.30" $aspect]
}

# utilisation
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}
set utilisation [expr {100.0 * $area / ($core_width * $core_height)}]
# 52 % from synthesis, plus the placement's buffers, ties and spare cells
if {$utilisation < 50.0 || $utilisation > 60.0} {
    fail [format "utilisation %.1f%% lies outside 50%% to 60%%" $utilisation]
}

# macros, places and orientations, from the core origin
# The Y banks stand flush with the east edge of the core, whatever its width, and the upper row
# 80 um above u_ymem0, the taller of the lower row.
set east [expr {$core_width - 416.64}]
set program RM_IHPSG13_1P_256x64_c2_bm_bist
set data RM_IHPSG13_1P_512x32_c2_bm_bist
set plan [dict create \
    u_pmem  [list 0.0   0.0    MX $program] \
    u_xmem0 [list 0.0   271.34 MX $data] \
    u_xmem1 [list 456.6 271.34 MX $data] \
    u_ymem0 [list $east 0.0    MX $data] \
    u_ymem1 [list $east 271.34 MX $data]]
foreach inst $macros {
    set wrapper [lindex [split [$inst getName] ./] 0]
    if {![dict exists $plan $wrapper]} {
        fail "macro [$inst getName] is not in the plan"
        continue
    }
    lassign [dict get $plan $wrapper] x y orientation master
    if {[[$inst getMaster] getName] ne $master} {
        fail "$wrapper is [[$inst getMaster] getName], not $master"
    }
    set box [$inst getBBox]
    set at_x [um [expr {[$box xMin] - [$core xMin]}]]
    set at_y [um [expr {[$box yMin] - [$core yMin]}]]
    if {abs($at_x - $x) > 0.005 || abs($at_y - $y) > 0.005} {
        fail [format "%s lies at (%.3f, %.3f), not (%.3f, %.3f)" $wrapper $at_x $at_y $x $y]
    }
    if {[$inst getOrient] ne $orientation} {
        fail "$wrapper is turned [$inst getOrient], not $orientation"
    }
    dict unset plan $wrapper
}
if {[dict size $plan]} {
    fail "macros missing: [dict keys $plan]"
}

# keep-out of 10 um around every macro
set halo [ord::microns_to_dbu 10.0]
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMin] < $right && [$other xMax] > $left && [$other yMin] < $top && [$other yMax] > $bottom} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders cells lie within 10 um of [$macro getName]"
    }
}

# pin sides and layers
# The west pins stand clear of the macros' keep-out, whose top is that of the band.
set keep_out_top 0
foreach macro $macros {
    set keep_out_top [expr {max($keep_out_top, [[$macro getBBox] yMax] + $halo)}]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set side [expr {[regexp {^(scan_|test_mode)} $name] ? "west" : "north"}]
    set touches [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box yMax] == [$die yMax]}]
    if {!$touches} {
        fail "$name is not on the $side edge"
    }
    if {$side eq "west" && [$box yMin] < $keep_out_top} {
        fail [format "%s at y = %.3f um lies beside the band's keep-out, which reaches %.3f um" $name \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um $keep_out_top]]
    }
    if {[$layer getName] ni {Metal2 Metal3}} {
        fail "$name is on [$layer getName]"
    }
}

# layers: signals on Metal1 to Metal5, supplies up to TopMetal1
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[$layer getName] eq "TopMetal2"} {
                    fail "[$net getName] reaches TopMetal2"
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        foreach layer [lsort -unique [lmap shape [[$net getWire] getShapes] {[[$shape getTechLayer] getName]}]] {
            if {$layer ni $signal_layers} {
                fail "[$net getName] is routed on $layer"
            }
        }
    }
}

# the flow's routing layers
foreach script [glob [file join [file dirname [info script]] .. flow *.tcl]] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach {-> low high} [regexp -all -inline {set_routing_layers -signal (\S+)-(\S+)} $text] {
        if {$low ni $signal_layers || $high ni $signal_layers} {
            fail "[file tail $script] routes signals on $low-$high"
        }
    }
    if {[regexp {add_pdn_\w+ .*TopMetal2} $text]} {
        fail "[file tail $script] puts the grid on TopMetal2"
    }
}

# clock of a pin, through buffers and clock gates
proc clock_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# loads of a net that take scan data, through buffers
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD"} {
            lappend found [$iterm getInst]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            set out [[$iterm getInst] findITerm X]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$out getNet]]
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            set out [[$iterm getInst] findITerm X]
            if {[$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

# scan chains
# The spare flops stay out of the chains by design.
set scan_flops 0
foreach cell $cells {
    if {[[$cell getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$cell getName]]} {
        incr scan_flops
    }
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain < 7 ? "clk" : "hclk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set wrong 0
    while {![reaches_port $net "scan_out\[$chain\]"]} {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            fail "chain $chain breaks after $length flops ([llength $next] scan loads)"
            break
        }
        set last [lindex $next 0]
        if {[clock_of [$last findITerm CLK]] ne $expected} {
            incr wrong
        }
        incr length
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            fail "chain $chain has no end"
            break
        }
    }
    if {$wrong} {
        fail "chain $chain holds $wrong flops not on $expected"
    }
    if {$last ne "" && [string match *sync_q1* [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "chain $chain: $length flops on $expected"
    incr chained $length
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, utilisation %.1f%%, %d macros, %d scan flops in 8 chains" \
    $core_width $core_height $aspect $utilisation [llength $macros] $scan_flops]
