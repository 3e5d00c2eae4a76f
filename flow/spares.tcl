set start 6_stitch
source [file dirname [info script]]/setup.tcl

# spare cell groups
# Groups stand where the logic is, one at the centre of the cells of each grid square that holds
# enough of them, and more at the registers of the units where a late change is likeliest. The mix
# of a group is flow/spare_mix.tsv.
set pitch [ord::microns_to_dbu 230.0]
set least_cells 20
set focus {u_seq 3 u_hif 2 u_sin 1 u_sout 1 u_tbu 2}
set tie_fanout 8

set mix {}
set channel [open [file dirname [info script]]/spare_mix.tsv]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lassign [split $line \t] master count high
    lappend mix $master $count [expr {$high eq "-" ? {} : [split $high ,]}]
}
close $channel

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

# keep-out
# A site may not lie within 30 um of a macro or of the core's edge. The 30 um hold a group's half
# width and the macros' 10 um halo. Inside the band that leaves the hub and the mouth, the channel
# above u_pmem, which the fetch unit and the program memory's wrapper share, and a strip along the
# middle of the Y channel, since the deeper banks put those cells out of reach of the logic above the
# band. The X gap is too narrow for a group.
set keep_out [ord::microns_to_dbu 30.0]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
proc allowed {x y} {
    if {$x < [$::core xMin] + $::keep_out || $x > [$::core xMax] - $::keep_out
            || $y < [$::core yMin] + $::keep_out || $y > [$::core yMax] - $::keep_out} {
        return 0
    }
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $::keep_out && $x < $x1 + $::keep_out && $y > $y0 - $::keep_out && $y < $y1 + $::keep_out} {
            return 0
        }
    }
    return 1
}

# a site in the keep-out or by the core's edge moves to the nearest point outside it
proc nudged {x y} {
    set x [expr {min(max($x, [$::core xMin] + $::keep_out), [$::core xMax] - $::keep_out)}]
    set y [expr {min(max($y, [$::core yMin] + $::keep_out), [$::core yMax] - $::keep_out)}]
    set best ""
    set best_distance Inf
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        foreach point [list [list [expr {$x0 - $::keep_out - 1}] $y] [list [expr {$x1 + $::keep_out + 1}] $y] \
                [list $x [expr {$y0 - $::keep_out - 1}]] [list $x [expr {$y1 + $::keep_out + 1}]]] {
            set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
            if {[allowed {*}$point] && $distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
    }
    if {[allowed $x $y]} {
        return [list $x $y]
    }
    return $best
}

# functional cells
set points {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set point [centre $inst]
    lappend points $point
    if {[$master findMTerm CLK] ne "NULL"} {
        lappend registers [lindex [split [$inst getName] .] 0] $point
    }
}

# Each signal port gets its buffer at the pin only in the placement stage, and each tied SRAM pin
# its tie cell beside it, so the ports and the SRAMs' signal pins count as cells here.
set cell_count [llength $points]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                set box [$iterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
}

# grid sites
set sites {}
set die [$block getDieArea]
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $pitch} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $pitch} {
        set inside [lmap point $points {
            lassign $point px py
            expr {$px >= $x && $px < $x + $pitch && $py >= $y && $py < $y + $pitch ? $point : [continue]}
        }]
        if {[llength $inside] >= $least_cells && [llength [set site [nudged {*}[mean_point $inside]]]]} {
            lappend sites grid $site
        }
    }
}

set grid_sites $sites

# sites in the units of likely change
# Each unit's registers are cut along the longer side of their spread into as many parts as the
# unit has groups, and a group stands at the centre of each part.
dict for {unit count} $focus {
    set unit_points [lmap {name point} $registers {expr {$name eq $unit ? $point : [continue]}}]
    if {![llength $unit_points]} {
        error "spares: $unit has no registers"
    }
    set xs [lmap point $unit_points {lindex $point 0}]
    set ys [lmap point $unit_points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set unit_points [lsort -integer -index $axis $unit_points]
    set size [expr {int(ceil([llength $unit_points] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set site [mean_point [lrange $unit_points [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]
        set site [nudged {*}$site]
        if {![llength $site]} {
            error "spares: no site for $unit"
        }
        lappend sites $unit $site
    }
}

# sites closer than 60 um to one kept before are dropped, the units' own first
set spacing [ord::microns_to_dbu 60.0]
set kept {}
foreach {unit site} [concat [lrange $sites [llength $grid_sites] end] [lrange $sites 0 [expr {[llength $grid_sites] - 1}]]] {
    set near 0
    foreach {other_unit other} $kept {
        if {hypot([lindex $site 0] - [lindex $other 0], [lindex $site 1] - [lindex $other 1]) < $spacing} {
            set near 1
            break
        }
    }
    if {!$near} {
        lappend kept $unit $site
    }
}
set sites $kept

# reach
# While a cell or port lies more than 250 um from every site, a site is added at the centre of the
# cells and ports within 125 um of the farthest one.
set reach [ord::microns_to_dbu 250.0]
while 1 {
    set farthest ""
    set farthest_distance 0
    foreach point $points {
        set nearest Inf
        foreach {unit site} $sites {
            set nearest [expr {min($nearest, hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1]))}]
        }
        if {$nearest > $farthest_distance} {
            set farthest $point
            set farthest_distance $nearest
        }
    }
    if {$farthest_distance <= $reach} {
        break
    }
    set around [lmap point $points {
        expr {hypot([lindex $point 0] - [lindex $farthest 0], [lindex $point 1] - [lindex $farthest 1]) <= $reach / 2 ? $point : [continue]}
    }]
    set site [nudged {*}[mean_point $around]]
    if {![llength $site]} {
        error "spares: no site near [lmap value $farthest {ord::dbu_to_microns $value}]"
    }
    lappend sites reach $site
}

# groups
# Every input is tied through tie cells of eight loads at most, the Liberty fanout limit, so that a
# fix frees an input by moving it to another net. Outputs stay open. The gates and ties are
# dont_touch from here, the clock gate and the flop only once the clock tree is built, since the
# tree builder stops at a dont_touch sink. The flop stays out of the scan chains, and is clocked
# through a spare clock gate whose enable and test enable are tied low. Clocked from the tree
# directly, release 2.1's 84 spare flops and their leaves took about 1 mW of 16.6 on the workload
# (run 027). A fix that needs the flop ties the gate's enable high, or gives it the enable of the
# fix. One flop a group is kept, as the release 2.1 fix used one of 84.
# Each group is laid on the rows at its site, four rows of about 30 um, and fixed there, so that
# the legaliser moves the logic around it.
set row_width [ord::microns_to_dbu 30.0]
proc row_at {y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "spares: no row at $y"
}
proc start_group {x y} {
    set ::site_x $x
    set ::row [row_at $y]
    set ::slot_x [snap $x]
}
proc snap {x} {
    set box [$::row getBBox]
    set width [[$::row getSite] getWidth]
    set x [expr {$x - $::row_width / 2}]
    expr {[$box xMin] + ($x - [$box xMin]) / $width * $width}
}
proc lay {inst} {
    set width [[$inst getMaster] getWidth]
    if {$::slot_x + $width > $::site_x + $::row_width / 2} {
        set ::row [row_at [expr {[[$::row getBBox] yMax] + 1}]]
        set ::slot_x [snap $::site_x]
    }
    $inst setOrient [$::row getOrient]
    $inst setLocation $::slot_x [[$::row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set ::slot_x [expr {$::slot_x + $width}]
}

set clock_net [[$block findBTerm clk] getNet]
set plan [open $results/spare_plan.tsv w]
puts $plan "# group\tunit\tsite_x_um\tsite_y_um\tinstance\tmaster"
set group 0
set spare_count 0
set tie_count 0
foreach {unit site} $sites {
    lassign $site x y
    set name [format spare_%02d $group]
    set ties [dict create tielo {} tiehi {}]
    set held {}
    start_group $x [expr {$y - [ord::microns_to_dbu 5.67]}]
    foreach {master_name count high} $mix {
        set master [[ord::get_db] findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_[string range $master_name 7 end]_$index]
            lay $inst
            if {[$master findMTerm GCLK] ne "NULL"} {
                set gated_net [odb::dbNet_create $block ${name}_gated_clk]
                [$inst findITerm GCLK] connect $gated_net
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$pin eq "CLK" && [$master findMTerm GCLK] eq "NULL"} {
                    $iterm connect $gated_net
                } elseif {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    dict lappend ties [expr {$pin in $high ? "tiehi" : "tielo"}] $iterm
                }
            }
            if {[$master findMTerm CLK] eq "NULL"} {
                lappend held $inst
            }
            puts $plan [format "%s\t%s\t%.2f\t%.2f\t%s\t%s" $name $unit [ord::dbu_to_microns $x] \
                [ord::dbu_to_microns $y] [$inst getName] $master_name]
            incr spare_count
        }
    }
    dict for {kind iterms} $ties {
        set master [[ord::get_db] findMaster sg13g2_$kind]
        for {set first 0} {$first < [llength $iterms]} {incr first $tie_fanout} {
            set index [expr {$first / $tie_fanout}]
            set tie [odb::dbInst_create $block $master ${name}_${kind}_$index]
            lay $tie
            set net [odb::dbNet_create $block ${name}_${kind}_$index]
            [$tie findITerm [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]] connect $net
            foreach iterm [lrange $iterms $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend held $tie
            $net setDoNotTouch 1
            puts $plan [format "%s\t%s\t%.2f\t%.2f\t%s\t%s" $name $unit [ord::dbu_to_microns $x] \
                [ord::dbu_to_microns $y] [$tie getName] sg13g2_$kind]
            incr tie_count
        }
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    incr group
}
close $plan
global_connect
puts "spares: $group groups, $spare_count spare cells and $tie_count tie cells beside $cell_count functional cells"

save_stage 6_spares
