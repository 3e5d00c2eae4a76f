source [file dirname [info script]]/views_corners.tcl
open_stage 7_place

# clock trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold eight sinks at most.
# The builder puts the tree's first branch at the centre of each clock's registers and drives it from
# a buffer beside the port.
# Left to itself the builder fills the subtrees behind the clock gates, whose nets have few loads,
# with sg13g2_buf_1 and sg13g2_buf_2. Those stages are slow and change most with their wires, and
# they set the latest registers. The tree is therefore built from sg13g2_buf_4 upwards.
set_cts_config -sink_clustering_size 8
clock_tree_synthesis -sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    {*}[clock_tree_skew_options 0.15]
report_cts

# spare flops
# They joined the tree as free sinks, and from here no repair may size or remove them.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# roots at the centre
# The builder drives each tree from a buffer beside its port and may leave the first branch well off
# the centre. That buffer is moved to the middle of the buffers that it drives, which cut 0.04 ns of
# insertion delay on clk at no cost in skew.
foreach clock {clk hclk} {
    set net [[$block findBTerm $clock] getNet]
    set branch ""
    while {[llength [set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]] == 1} {
        set branch [[lindex $loads 0] getInst]
        set net [[$branch findITerm X] getNet]
    }
    if {$branch eq ""} {
        error "cts: $clock has no tree"
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $branch setLocation $x $y
    puts [format "clock tree: %s branches first at %s, moved to (%.0f, %.0f) um" \
        $clock [$branch getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# first buffers behind the clock gates
# The builder places the first buffer behind a clock gate beside the tree buffer that drives the gate,
# and the weak gate then drives the wire back to it, up to 130 um, which made the latest groups of
# registers. That buffer is moved beside its gate.
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        [[lindex $loads 0] getInst] setLocation {*}[$inst getLocation]
        incr moved
    }
}

# branches behind the metric gates
# The builder gives the 16 metrics of an entry two or three leaf buffers under a first buffer,
# loaded unevenly, which spread one entry's metrics by up to 0.07 ns once routed. Each entry's
# branch is rebuilt the same way for all 64 entries: a sg13g2_buf_4 beside the gate, and under it a
# sg13g2_buf_4 for each eight metrics of one half of the entry, at their centre. The buffers and
# nets are kept from repair.
proc branch_sinks {net} {
    set sinks {}
    set buffers {}
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend stack [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $sinks $buffers
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set rebuilt 0
foreach gate_name [lsort [lmap inst [$block getInsts] {
        expr {[string match u_pmf.g_bank*.g_entry*.u_entry_gate.u_cell [$inst getName]] ? [$inst getName] : [continue]}}]] {
    set gate [$block findInst $gate_name]
    set gate_net [[$gate findITerm GCLK] getNet]
    lassign [branch_sinks $gate_net] sinks buffers
    foreach buffer $buffers {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && $net ne $gate_net && ![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $buffer
    }
    set points {}
    foreach iterm $sinks {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && $net ne $gate_net && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
        lappend points [list {*}[[$iterm getInst] getLocation] $iterm]
    }
    set trunk [odb::dbInst_create $block $buffer_master metric_trunk_$rebuilt]
    set trunk_net [odb::dbNet_create $block metric_trunk_$rebuilt]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $gate_net
    [$trunk findITerm X] connect $trunk_net
    $trunk setLocation {*}[$gate getLocation]
    $trunk setPlacementStatus PLACED
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set leaves 0
    for {set first 0} {$first < [llength $points]} {incr first 8} {
        set group [lrange $points $first [expr {$first + 7}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
        set leaf [odb::dbInst_create $block $buffer_master metric_leaf_${rebuilt}_$leaves]
        set leaf_net [odb::dbNet_create $block metric_leaf_${rebuilt}_$leaves]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $trunk_net
        [$leaf findITerm X] connect $leaf_net
        foreach point $group {
            [lindex $point 2] connect $leaf_net
        }
        $leaf setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
        $leaf setPlacementStatus PLACED
        foreach object [list $leaf $leaf_net] {
            $object setDoNotTouch 1
        }
        incr leaves
    }
    foreach object [list $trunk $trunk_net] {
        $object setDoNotTouch 1
    }
    incr rebuilt
}
puts "clock tree: branches of $rebuilt metric gates rebuilt"
puts "clock tree: first buffers behind $moved clock gates moved beside them"
detailed_placement

# timing behind the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# early SRAM clocks
# Each SRAM clock pin is moved up the tree to the first net of its polarity that reaches it at least
# 0.25 ns before the mean register arrival at the slow corner, and buffers before the pin then bring
# it back to that point. The read paths gain the time, and the address and write paths, which have
# nanoseconds to spare, lose it. Routing adds up to 0.15 ns to the lead, which must stay within
# 0.5 ns.
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

set sram_lead 0.25
set mean [mean_clock_arrival clk slow]
foreach inst [macros] {
    set clock_pin [$inst findITerm A_CLK]
    set pin [get_pins [$inst getName]/A_CLK]
    set target [expr {$mean - $sram_lead}]
    set before [late_arrival $pin]

    # tap buffer
    # Hung straight on a tree net, the pin and its long wire slowed that net and every register under
    # it by up to 0.12 ns. The pin gets a buffer of its own instead, whose input climbs the tree and
    # which stands at the buffer that it climbs past, a load of the new net already, so that the net
    # gains no wire. The registers then lose 0.05 ns at most.
    set tap [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [$inst getName]/A_CLK] \
        -buffer_name [$inst getName]_clock_tap -net_name [$inst getName]_clock_tap]]
    set tap_input [$tap findITerm A]
    set net [$tap_input getNet]
    set inverted 0
    while {[late_arrival $pin] > $target} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getBTerms] ne ""} {
            break
        }
        # inverters of the tree: only a net of the pin's own polarity takes it
        if {[string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [$input getNet]
        # a net that already drives eight pins is passed, as the fanout limit binds the tree
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        if {!$inverted && $loads < 8} {
            $tap_input disconnect
            $tap_input connect $net
            $tap setLocation {*}[[$input getInst] getLocation]
            estimate_parasitics -placement
        }
    }
    set_dont_touch [get_cells [$tap getName]]
    set box [$inst getBBox]
    set pin_box [$clock_pin getBBox]
    set above [expr {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$above ? [$box yMax] + 12000 : [$box yMin] - 12000}]
    set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns $edge]]
    set added 0
    while {[late_arrival $pin] < $target - 0.03 && $added < 6} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [$inst getName]/A_CLK] -location $location \
            -buffer_name [$inst getName]_clock_lead -net_name [$inst getName]_clock_lead]
        set_dont_touch $buffer
        estimate_parasitics -placement
        incr added
    }
    puts [format "sram clock: %s from %.3f to %.3f ns, mean %.3f ns, %d buffers" \
        [$inst getName] $before [late_arrival $pin] $mean $added]
}
detailed_placement

# a buffer that a trial put in, taken out again by hand: remove_buffers with a name that matched
# nothing would take out every buffer
proc take_out_buffer {buffer} {
    set inst [sta::sta_to_db_inst $buffer]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# select registers' gate
# The path metric file's entry, read and write select registers share one clock gate with about 80
# registers, whose branch the builder made a level deeper than the entry gates of the metrics that
# they select. They launched the worst setup paths about 0.27 ns after the metrics were captured
# (design review, R6-3). That gate is hung higher up the tree, a level at a time, until its registers'
# mean arrival at the slow corner is no later than the metrics' mean.
proc mean_late_arrival {pattern} {
    set total 0.0
    set count 0
    foreach pin [get_pins -quiet $pattern] {
        set total [expr {$total + [late_arrival $pin]}]
        incr count
    }
    if {!$count} {
        error "no clock pins match $pattern"
    }
    expr {$total / $count}
}

# The routed tree brings the metrics 0.04 ns nearer the select registers than this estimate shows
# (run 031), so the select registers aim 0.04 ns ahead of the metrics' mean.
set select_gate [$block findInst u_pmf.u_count_gate.u_cell]
set select_pins {u_pmf.entry_sel*/CLK}
set metric_pins {u_pmf.g_bank*.g_entry*.stored*/CLK}
set select_aim [expr {[mean_late_arrival $metric_pins] - 0.04}]
set before [mean_late_arrival $select_pins]
set gate_clock [$select_gate findITerm CLK]
set levels 0
while {[mean_late_arrival $select_pins] > $select_aim} {
    set driver [lindex [lmap iterm [[$gate_clock getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set input [expr {$driver eq "" ? "NULL" : [[$driver getInst] findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getBTerms] ne ""} {
        break
    }
    set net [$input getNet]
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] >= 8} {
        break
    }
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
    incr levels
}
puts [format "select gate: %d levels up, select registers from %.3f to %.3f ns, aim %.3f ns" \
    $levels $before [mean_late_arrival $select_pins] $select_aim]

# Hung a level up, the select registers come about 0.15 ns before the metrics, which alone takes
# half the skew target. A buffer before the gate's clock pin brings them back towards the metrics'
# mean, but never later than it.
set select_buffer ""
if {[mean_late_arrival $select_pins] < $select_aim - 0.06} {
    set select_buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [$select_gate getName]/CLK] \
        -buffer_name u_pmf_select_clock_delay -net_name u_pmf_select_clock_delay]
    estimate_parasitics -placement
    if {[mean_late_arrival $select_pins] > $select_aim} {
        take_out_buffer $select_buffer
        estimate_parasitics -placement
        set select_buffer ""
    } else {
        set_dont_touch $select_buffer
    }
}
puts [format "select gate: %s, select registers at %.3f ns, aim %.3f ns" \
    [expr {$select_buffer eq "" ? "no delay buffer" : "delay buffer"}] [mean_late_arrival $select_pins] $select_aim]

# gated branches off the mean
# Routing makes the loop buffer's entry branches the latest, about 0.06 ns more than the placement
# shows (run 027). Gates whose registers come more than 0.08 ns after the mean of all registers are
# hung a level up the tree, and gates whose registers come more than 0.1 ns before it get a buffer
# before their clock pin, one at a time, where that leaves their registers within those bounds.
set late_bound 0.08
set early_bound 0.10
proc gate_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}
proc gate_arrivals {gate} {
    set arrivals {}
    set stack [list [[$gate findITerm GCLK] getNet]]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend arrivals [late_arrival [get_pins [$inst getName]/CLK]]
            } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                lappend stack [[$inst findITerm X] getNet]
            }
        }
    }
    return $arrivals
}
proc within {gate low high} {
    set arrivals [gate_arrivals $gate]
    expr {[tcl::mathfunc::max {*}$arrivals] <= $high && [tcl::mathfunc::min {*}$arrivals] >= $low}
}
set register_pins {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    if {![string match spare_* [get_full_name $pin]] && ![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_pins $pin
    }
}
set total 0.0
foreach pin $register_pins {
    set total [expr {$total + [late_arrival $pin]}]
}
set register_mean [expr {$total / [llength $register_pins]}]
set low [expr {$register_mean - $early_bound}]
set high [expr {$register_mean + $late_bound}]
set late_gates [dict create]
set early_gates [dict create]
foreach pin $register_pins {
    set arrival [late_arrival $pin]
    if {$arrival > $high && [set gate [gate_of $pin]] ne ""} {
        dict set late_gates [$gate getName] $gate
    } elseif {$arrival < $low && [set gate [gate_of $pin]] ne "" && $gate ne $select_gate} {
        dict set early_gates [$gate getName] $gate
    }
}
set raised 0
dict for {name gate} $late_gates {
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set driver [lindex [lmap iterm [$old_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
        continue
    }
    set up_net [[[$driver getInst] findITerm A] getNet]
    if {$up_net eq "NULL" || [llength [$up_net getBTerms]]
            || [llength [lmap iterm [$up_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] >= 8} {
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $up_net
    estimate_parasitics -placement
    if {[within $gate $low $high]} {
        incr raised
    } else {
        $clock_pin disconnect
        $clock_pin connect $old_net
        estimate_parasitics -placement
    }
}
set delayed 0
dict for {name gate} $early_gates {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $name/CLK] \
        -buffer_name gate_clock_delay -net_name gate_clock_delay]
    estimate_parasitics -placement
    if {[within $gate $low $high]} {
        set_dont_touch $buffer
        incr delayed
    } else {
        take_out_buffer $buffer
        estimate_parasitics -placement
    }
}
puts [format "clock tree: %d of %d late gates hung a level up, %d of %d early gates delayed, register mean %.3f ns" \
    $raised [dict size $late_gates] $delayed [dict size $early_gates] $register_mean]

# metric gates among themselves
# The compare-select loop runs from metric to metric, and the specification bounds their skew at
# 0.10 ns. The 64 entry gates of the metric file are brought within 0.035 ns of the metrics' mean:
# a late gate is hung a level up, with a delay buffer after it where that lands it too early, and an
# early gate gets a delay buffer, the smallest that lands it inside. A move that leaves the gate
# outside is taken back.
set metric_window 0.035
proc gate_mean {gate} {
    set arrivals [gate_arrivals $gate]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
# the buffers take plain names, since a bracket in a buffer's name breaks the extracted SPEF
proc try_delay {gate low high} {
    foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
        set name [$gate getName]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $name/CLK] \
            -buffer_name metric_clock_delay -net_name metric_clock_delay]
        estimate_parasitics -placement
        if {[within $gate $low $high]} {
            set_dont_touch $buffer
            return 1
        }
        take_out_buffer $buffer
        estimate_parasitics -placement
    }
    return 0
}
set metric_gates [dict create]
foreach pin [get_pins $metric_pins] {
    set gate [gate_of $pin]
    if {$gate ne ""} {
        dict set metric_gates [$gate getName] $gate
    }
}
set metric_mean [mean_late_arrival $metric_pins]
set low [expr {$metric_mean - $metric_window}]
set high [expr {$metric_mean + $metric_window}]
set hung 0
set slowed 0
set missed 0
dict for {name gate} $metric_gates {
    if {[within $gate $low $high]} {
        continue
    }
    if {[gate_mean $gate] < $low} {
        if {[try_delay $gate $low $high]} {
            incr slowed
        } else {
            incr missed
        }
        continue
    }
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set driver [lindex [lmap iterm [$old_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set up_net [expr {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL" ? "NULL" : [[[$driver getInst] findITerm A] getNet]}]
    if {$up_net eq "NULL" || [llength [$up_net getBTerms]]
            || [llength [lmap iterm [$up_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] >= 8} {
        incr missed
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $up_net
    estimate_parasitics -placement
    if {[within $gate $low $high] || ([gate_mean $gate] < $low && [try_delay $gate $low $high])} {
        incr hung
    } else {
        $clock_pin disconnect
        $clock_pin connect $old_net
        estimate_parasitics -placement
        incr missed
    }
}
set metric_lates [lmap pin [get_pins $metric_pins] {late_arrival $pin}]
puts [format "clock tree: metric gates %d, %d hung a level up, %d delayed, %d left outside; metrics %.3f to %.3f ns" \
    [dict size $metric_gates] $hung $slowed $missed [tcl::mathfunc::min {*}$metric_lates] [tcl::mathfunc::max {*}$metric_lates]]
detailed_placement

# setup and hold repair
# The placement's wire estimate reads setup slower than the global routes and the sign-off do: a
# repair to 0.3 ns here read +0.47 ns on global routes and +0.53 ns at sign-off (run 027), so setup
# keeps only 0.1 ns in hand here and the global route stage repairs to its own margin. Hold is
# repaired at both corners with 0.05 ns in hand, and 0.1 ns more at the SRAM inputs, which the
# flow's uncertainty on their clock pins adds.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
save_stage 8_cts
