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
    set chain 0
    set report [open $results/scan_chains.txt w]
    foreach band $bands {
        set half [expr {[llength $band] / 2}]
        set band [lsort -integer -index 1 $band]
        set order [concat \
            [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 0 [lrange $band $half end]]]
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

    # scan enable tree
    # Loads are split in halves across the longer side until eight or fewer remain, and every group
    # gets a buffer at its centre, level by level up to the port.
    proc split_groups {points} {
        if {[llength $points] <= 8} {
            return [list $points]
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set points [lsort -integer -index $axis $points]
        set half [expr {[llength $points] / 2}]
        concat [split_groups [lrange $points 0 [expr {$half - 1}]]] [split_groups [lrange $points $half end]]
    }

    unset_dont_touch [get_nets scan_en]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set loads [lmap iterm [$scan_enable getITerms] {
        list {*}[location [$iterm getInst]] $iterm
    }]
    set level 0
    while {[llength $loads] > 8} {
        set drivers {}
        foreach group [split_groups $loads] {
            set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
            set index [llength $drivers]
            set buffer [odb::dbInst_create $block $buffer_master scan_en_tree_${level}_$index]
            set net [odb::dbNet_create $block scan_en_tree_${level}_$index]
            [$buffer findITerm X] connect $net
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $scan_enable
            lappend drivers [list $x $y [$buffer findITerm A]]
        }
        puts "scan: scan_en tree level $level has [llength $drivers] buffers"
        set loads $drivers
        incr level
    }
    global_connect

    save_stage 6_stitch
}
