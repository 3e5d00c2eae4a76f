set step $::env(SCAN_STEP)
set start [dict get {swap 1_floorplan stitch 5_global} $step]
# the swap rebuilds every flop, which would drop the constraints on them
if {$step eq "swap"} {
    set untimed 1
}
source [file dirname [info script]]/setup.tcl

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

if {$step eq "swap"} {
    # swap to scan flops
    # Each flop is rebuilt under its own name on the twin master. Until the chains are stitched,
    # SCD reads the flop's own Q.
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_twins $plain]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $plain]] $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        if {![dict exists $nets Q]} {
            set q [odb::dbNet_create $block ${name}_scan_q]
            [$twin findITerm Q] connect $q
            dict set nets Q $q
        }
        [$twin findITerm SCD] connect [dict get $nets Q]
        [$twin findITerm SCE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped"
    save_stage 2_scan
} else {
    proc location {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # clock domains
    # Chains 0 to 6 take the clk registers in bands from south to north, chain 7 the hclk registers.
    proc scan_flops {clock} {
        set flops {}
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
                lappend flops [list {*}[location $inst] $inst]
            }
        }
        return $flops
    }
    set core_flops [scan_flops clk]
    set host_flops [scan_flops hclk]
    set scan_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            incr scan_count
        }
    }
    if {[llength $core_flops] + [llength $host_flops] != $scan_count} {
        error "scan: [llength $core_flops] clk and [llength $host_flops] hclk flops, but $scan_count scan flops"
    }

    set bands {}
    set core_flops [lsort -integer -index 1 $core_flops]
    set length [expr {int(ceil([llength $core_flops] / 7.0))}]
    for {set chain 0} {$chain < 7} {incr chain} {
        lappend bands [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    }
    lappend bands $host_flops

    # stitch
    # Each chain runs east along the lower half of its band and back west along the upper half, so it
    # starts and ends near its ports on the west edge. A synchronizer's first stage never ends a chain.
    # Flops behind one clock gate follow each other in a chain, in runs ordered by the runs' mean x.
    # Chained by place alone, a chain stepped between gated branches of the tree at every few flops,
    # and the shift paths from a late branch to an early one took 127 of 399 hold buffers (run 027).
    proc gate_runs {flops direction} {
        set runs [dict create]
        foreach flop $flops {
            dict lappend runs [[[lindex $flop 2] findITerm CLK] getNet] $flop
        }
        set keyed {}
        dict for {net run} $runs {
            set mean [expr {[tcl::mathop::+ {*}[lmap flop $run {lindex $flop 0}]] / [llength $run]}]
            lappend keyed [list $mean [lsort -integer $direction -index 0 $run]]
        }
        set order {}
        foreach run [lsort -integer $direction -index 0 $keyed] {
            lappend order {*}[lindex $run 1]
        }
        return $order
    }

    set chain 0
    set report [open $results/scan_chains.txt w]
    foreach band $bands {
        set half [expr {[llength $band] / 2}]
        set band [lsort -integer -index 1 $band]
        set order [concat \
            [gate_runs [lrange $band 0 [expr {$half - 1}]] -increasing] \
            [gate_runs [lrange $band $half end] -decreasing]]
        set order [lmap flop $order {lindex $flop 2}]
        set plain [lindex [lsearch -all -not -glob [lmap inst $order {$inst getName}] *sync_q1*] end]
        set last [lindex $order $plain]
        set order [concat [lreplace $order $plain $plain] [list $last]]
        set previous [$block findNet "scan_in\[$chain\]"]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach inst $order {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tie [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0} {
            foreach iterm [$tie getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie
        }
        puts "scan: chain $chain has [llength $order] flops, first [[lindex $order 0] getName], last [$last getName]"
        puts $report "chain $chain [expr {$chain < 7 ? "clk" : "hclk"}] [llength $order] [[lindex $order 0] getName] [$last getName]"
        incr chain
    }
    close $report

    # fanout trees
    # Loads are cut across the longer side of their box into groups of eight, the Liberty fanout
    # limit, with every group but one full, and each group gets a buffer at its centre, level by
    # level up to the root. The leaves drive eight pins at a few microns and take the smallest
    # buffer; the levels above take larger ones. The trees are kept from repair, which rebuilt
    # them a level deeper, and only their root nets are left to it.
    proc split_groups {points} {
        set count [llength $points]
        if {$count <= 8} {
            return [list $points]
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set points [lsort -integer -index $axis $points]
        set first [expr {8 * ((($count + 7) / 8 + 1) / 2)}]
        concat [split_groups [lrange $points 0 [expr {$first - 1}]]] [split_groups [lrange $points $first end]]
    }
    proc centre {group} {
        list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    }
    proc build_tree {root prefix master_names {pin_name *}} {
        set loads [lmap iterm [$root getITerms] {
            expr {[$iterm isInputSignal] && [string match $pin_name [[$iterm getMTerm] getName]]
                ? [list {*}[location [$iterm getInst]] $iterm] : [continue]}
        }]
        set level 0
        set added 0
        set kept {}
        while {[llength $loads] > 8} {
            set master [[ord::get_db] findMaster [lindex $master_names [expr {min($level, [llength $master_names] - 1)}]]]
            set drivers {}
            foreach group [split_groups $loads] {
                lassign [centre $group] x y
                set name ${prefix}_${level}_[llength $drivers]
                set buffer [odb::dbInst_create $::block $master $name]
                set net [odb::dbNet_create $::block $name]
                [$buffer findITerm X] connect $net
                foreach point $group {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
                $buffer setPlacementStatus PLACED
                lappend kept $buffer $net
                [$buffer findITerm A] connect $root
                lappend drivers [list $x $y [$buffer findITerm A]]
            }
            puts "scan: $prefix level $level has [llength $drivers] buffers"
            incr added [llength $drivers]
            set loads $drivers
            incr level
        }
        foreach object $kept {
            $object setDoNotTouch 1
        }
        return $added
    }

    # Timing-driven placement buffers the core reset and the tie nets as it goes. Those buffers and
    # inverter pairs, which synthesis did not make, are taken out, and every load goes back on the
    # root net, before the tree is built.
    proc inverse_of {net} {
        set driver [driver_iterm $net]
        set master [[ord::get_db] findMaster sg13g2_inv_4]
        set name [$net getName]_inverse
        set inverter [odb::dbInst_create $::block $master $name]
        set output [odb::dbNet_create $::block $name]
        [$inverter findITerm Y] connect $output
        [$inverter findITerm A] connect $net
        $inverter setLocation {*}[[$driver getInst] getLocation]
        $inverter setPlacementStatus PLACED
        return $output
    }
    proc collapse_tree {root} {
        set inverse ""
        set stack [list $root 0]
        set removed {}
        set moved 0
        while {[llength $stack]} {
            set stack [lassign $stack net inverted]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_} $master] && ![regexp {^_[0-9]+_$} [$inst getName]]} {
                    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                    lappend stack [$output getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]
                    lappend removed $inst
                } elseif {$net ne $root} {
                    if {$inverted && $inverse eq ""} {
                        set inverse [inverse_of $root]
                    }
                    $iterm disconnect
                    $iterm connect [expr {$inverted ? $inverse : $root}]
                    incr moved
                }
            }
        }
        foreach inst $removed {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                $iterm disconnect
                if {$net ne "NULL" && $net ne $root && ![llength [$net getITerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
        }
        puts "scan: [llength $removed] placement buffers taken off [$root getName], $moved loads moved back"
        expr {$inverse eq "" ? [list $root] : [list $root $inverse]}
    }

    # scan enable tree
    unset_dont_touch [get_nets scan_en]
    build_tree $scan_enable scan_en_tree {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

    # core reset tree
    # The reset synchronizer's output reaches every register of clk with a reset. It gets a tree
    # like the scan enable's, placed from the registers, in place of one grown by repair. Its logic
    # loads, the port qualifiers and clock gate enables among them, stay on the root and are left to
    # repair, since five levels of the tree took 0.5 ns of m_axis_tlast's output budget (run 030).
    set index 0
    foreach net [collapse_tree [core_reset_net]] {
        build_tree $net core_reset_tree_$index {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} RESET_B
        incr index
    }

    # tie cells of the registers without reset
    # These take RESET_B from one tie cell in synthesis, which repair would buffer as a tree of
    # hundreds. Each group of eight gets a tie cell of its own at its centre instead, kept from
    # repair. The SRAMs' tied pins are left to repair, which gives each a tie cell beside it: tie
    # cells of eight SRAM pins, kept from repair, crowded the X gap by 3 tracks (run 027).
    set ties 0
    foreach net [tie_nets] {
        if {[llength [collapse_tree $net]] > 1} {
            error "scan: the tree of [$net getName] holds an odd count of inverters"
        }
        set driver [driver_iterm $net]
        set tie_master [[$driver getInst] getMaster]
        set loads [lmap iterm [$net getITerms] {
            expr {[[$iterm getMTerm] getName] eq "RESET_B" ? [list {*}[location [$iterm getInst]] $iterm] : [continue]}
        }]
        if {[llength $loads] <= 8} {
            continue
        }
        set groups [split_groups $loads]
        foreach group $groups {
            lassign [centre $group] x y
            set name [$net getName]_tie_$ties
            set tie [odb::dbInst_create $block $tie_master $name]
            set tie_net [odb::dbNet_create $block $name]
            [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $tie_net
            }
            $tie setLocation [expr {$x - [$tie_master getWidth] / 2}] $y
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            $tie_net setDoNotTouch 1
            incr ties
        }
        puts "scan: [llength $loads] register resets of [$net getName] split over [llength $groups] cells of [$tie_master getName]"
        if {[llength [$net getITerms]] == 1} {
            set tie_inst [$driver getInst]
            odb::dbNet_destroy $net
            odb::dbInst_destroy $tie_inst
        }
    }
    global_connect

    save_stage 6_stitch
}
