source [file dirname [info script]]/views_corners.tcl
open_stage 7_place

# clock gates at their registers
# Placement puts a clock gate by its enable logic, the loop buffer's entry gates up to 500 um from the
# middle of their 64 registers, which the branch then has to cross. Each gate whose registers' centre
# lies more than 30 um away is moved to that centre before the trees are built; its enable path has
# nanoseconds to spare.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] gate_x gate_y
    if {[ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] > 30.0} {
        $inst setLocation $x $y
        incr gates_moved
    }
}
detailed_placement
puts "clock tree: $gates_moved clock gates moved to the centre of their registers"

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
# insertion delay on clk at no cost in skew. Where the port net itself branches there is none.
foreach clock {clk hclk} {
    set net [[$block findBTerm $clock] getNet]
    set branch ""
    while {[llength [set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]] == 1} {
        set branch [[lindex $loads 0] getInst]
        set net [[$branch findITerm X] getNet]
    }
    if {$branch eq ""} {
        puts "clock tree: $clock branches at its port net, [llength $loads] loads, no first buffer to move"
        continue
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

# branches behind the metric and loop buffer gates
# The builder gives the 16 metrics of an entry two or three leaf buffers under a first buffer,
# loaded unevenly, which spread one entry's metrics by up to 0.07 ns once routed, and the 64
# registers of a loop buffer entry a level more than the rest. Each such gate's branch is rebuilt
# alike: a trunk buffer beside the gate, and under it a sg13g2_buf_4 for each eight registers at
# their centre. The buffers and nets are kept from repair.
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
proc disconnect_all {inst keep_net} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && $net ne $keep_net && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
proc split_axis {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    lsort -integer -index $axis $points
}
# A net takes its buffer's name with _net, since a netlist can't hold a net and an instance of one
# name, and the parasitics then miss the net.
proc add_buffer {master name input x y} {
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend ::kept_clock_objects $buffer $net
    list $buffer $net
}
proc centre_of {points} {
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}
proc cluster {points} {
    if {[llength $points] <= 8} {
        return [list $points]
    }
    set points [split_axis $points]
    set half [expr {8 * (([llength $points] + 7) / 8 / 2)}]
    if {$half == 0} {
        set half [expr {[llength $points] / 2}]
    }
    concat [cluster [lrange $points 0 [expr {$half - 1}]]] [cluster [lrange $points $half end]]
}
proc rebuild_branch {gate prefix trunk_master} {
    set gate_net [[$gate findITerm GCLK] getNet]
    lassign [branch_sinks $gate_net] sinks buffers
    foreach buffer $buffers {
        disconnect_all $buffer $gate_net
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
    set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
    set groups [cluster $points]
    lassign [$gate getLocation] x y

    # A gate whose registers lie in two clusters far apart drives long wires to both leaves. On the
    # full outline one metric entry's halves lay 450 um apart, and its registers came 0.12 ns after
    # the other metrics (run 041), so a trunk with a leaf over 100 um away is a size larger.
    set reach 0
    foreach group $groups {
        lassign [centre_of $group] leaf_x leaf_y
        set reach [expr {max($reach, abs($leaf_x - $x) + abs($leaf_y - $y))}]
    }
    if {[ord::dbu_to_microns $reach] > 100.0 && [$trunk_master getName] eq "sg13g2_buf_4"} {
        set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
        set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    lassign [add_buffer $trunk_master ${prefix}_trunk $gate_net [expr {$x + [$trunk_master getWidth] / 2}] $y] trunk trunk_net
    set leaves 0
    foreach group $groups {
        lassign [add_buffer $leaf_master ${prefix}_leaf_$leaves $trunk_net {*}[centre_of $group]] leaf leaf_net
        foreach point $group {
            [lindex $point 2] connect $leaf_net
        }
        incr leaves
    }
}
set kept_clock_objects {}
proc gates_named {pattern} {
    lsort [lmap inst [$::block getInsts] {expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}}]
}
set metric_gates [gates_named u_pmf.g_bank*.g_entry*.u_entry_gate.u_cell]
set index 0
foreach name $metric_gates {
    rebuild_branch [$block findInst $name] metric_$index [[ord::get_db] findMaster sg13g2_buf_4]
    incr index
}
puts "clock tree: branches of [llength $metric_gates] metric gates rebuilt"
puts "clock tree: first buffers behind $moved clock gates moved beside them"
detailed_placement

# timing behind the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

# SRAM clock plan
# Each X and Y macro's clock lead and each of its wrappers' holding register gates' delay come from
# the SRAM path budget, and u_pmem keeps 0.25 ns. Both count from the mean register arrival at the
# slow corner.
set clock_plan [dict create]
set plan_channel [open [file join [file dirname [info script]] sram_clock_plan.tsv]]
foreach line [lrange [split [string trim [read $plan_channel]] \n] 1 end] {
    if {[llength $line] != 3 || [lindex $line 1] ni {lead delay} || ![string is double -strict [lindex $line 2]]} {
        error "cts: unreadable clock plan line: $line"
    }
    dict set clock_plan [lindex $line 0] [lindex $line 1] [lindex $line 2]
}
close $plan_channel
proc planned {name kind} {
    if {![dict exists $::clock_plan $name $kind]} {
        error "cts: the clock plan has no $kind for $name"
    }
    dict get $::clock_plan $name $kind
}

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

# group trees of the metric and loop buffer gates
# The tree builder hangs the 64 metric gates on a dozen leaf nets whose arrivals differ by up to
# 0.08 ns once routed, which alone breaks the metrics' 0.10 ns bound. The metric gates are taken
# off them and given a tree of their own: a sg13g2_buf_8 root at their centre, and a sg13g2_buf_8
# for each eight gates. The root hangs on the builder's net whose arrival brings the metrics to the
# mean register arrival, with a delay buffer before it where no net does; the wire to the root is
# counted at 0.5 ns/mm in the choice. The 16 loop buffer gates get the same, with two branches.
# On the full outline the metric file spreads over nearly 600 um, and sg13g2_buf_4 branches brought
# the metrics 0.05 ns later than sg13g2_buf_8 (run 041).
proc feed_candidates {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        if {$loads == 0 || $loads >= 8 || [catch {late_arrival [get_pins [$inst getName]/X]} arrival]} {
            continue
        }
        lappend found [list $net $arrival {*}[$inst getLocation]]
    }
    return $found
}
proc ranked_feeds {target x y} {
    set ranked {}
    foreach candidate [feed_candidates] {
        lassign $candidate net arrival cx cy
        set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
        lappend ranked [list $net [expr {abs($target - $arrival - 0.0005 * $distance)}]]
    }
    if {![llength $ranked]} {
        error "cts: no tree net can take another load"
    }
    lmap item [lsort -real -index 1 $ranked] {lindex $item 0}
}

# buffers, inverters and delay cells of the clk and hclk trees, behind the clock gates too
proc tree_cells {} {
    set cells [dict create]
    set stack [lmap clock {clk hclk} {[$::block findBTerm $clock] getNet}]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*lgcp* $master]} {
                set output [$inst findITerm GCLK]
            } elseif {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
                dict set cells [$inst getName] 1
                set output [tree_output $inst]
            } else {
                continue
            }
            if {[$output getNet] ne "NULL"} {
                lappend stack [$output getNet]
            }
        }
    }
    return $cells
}
proc tree_output {inst} {
    expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}
}

# Tree cells left with no load are removed, and then those that drove only them, up to the root.
# Cells are visited in the block's order, which keeps the layout repeatable.
proc remove_dangling {} {
    set total 0
    set removed 1
    while {$removed} {
        set removed 0
        set cells [tree_cells]
        foreach inst [$::block getInsts] {
            if {![dict exists $cells [$inst getName]]} {
                continue
            }
            set net [[tree_output $inst] getNet]
            if {$net eq "NULL" || (![llength [$net getBTerms]]
                    && ![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]])} {
                disconnect_all $inst ""
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        incr total $removed
    }
    return $total
}
proc group_tree {names prefix sink_pattern aim} {
    set points {}
    foreach name $names {
        set inst [$::block findInst $name]
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        lappend points [list {*}[$inst getLocation] $clock_pin]
    }
    remove_dangling
    estimate_parasitics -placement
    lassign [centre_of $points] x y
    set root_master [[ord::get_db] findMaster sg13g2_buf_8]
    set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
    lassign [add_buffer $root_master ${prefix}_root [lindex [ranked_feeds [expr {$aim - 0.35}] $x $y] 0] $x $y] root root_net
    set branches 0
    foreach group [cluster $points] {
        lassign [add_buffer $branch_master ${prefix}_branch_$branches $root_net {*}[centre_of $group]] branch branch_net
        foreach point $group {
            [lindex $point 2] connect $branch_net
        }
        incr branches
    }
    estimate_parasitics -placement

    # the feed: of the nets that the delay through the group predicts nearest, the one measured nearest
    set root_input [$root findITerm A]
    set through [expr {[mean_late_arrival $sink_pattern] - [late_arrival [get_pins ${prefix}_root/A]]}]
    set best ""
    set best_miss 1e9
    foreach feed [lrange [ranked_feeds [expr {$aim - $through}] $x $y] 0 5] {
        $root_input disconnect
        $root_input connect $feed
        estimate_parasitics -placement
        set miss [expr {[mean_late_arrival $sink_pattern] - $aim}]
        if {abs($miss) < abs($best_miss)} {
            set best $feed
            set best_miss $miss
        }
    }
    $root_input disconnect
    $root_input connect $best
    estimate_parasitics -placement
    set delay ""
    if {$best_miss < -0.03} {
        foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [list ${prefix}_root/A] \
                -buffer_name ${prefix}_delay -net_name ${prefix}_delay]
            estimate_parasitics -placement
            set miss [expr {[mean_late_arrival $sink_pattern] - $aim}]
            take_out_buffer $buffer
            estimate_parasitics -placement
            if {abs($miss) < abs($best_miss)} {
                set delay $cell
                set best_miss $miss
            }
        }
        if {$delay ne ""} {
            set_dont_touch [insert_buffer -buffer_cell $delay -load_pins [list ${prefix}_root/A] \
                -buffer_name ${prefix}_delay -net_name ${prefix}_delay]
            estimate_parasitics -placement
        }
    }
    set lates [lmap pin [get_pins $sink_pattern] {late_arrival $pin}]
    puts [format "clock tree: %s of %d gates, %d branches, registers %.3f to %.3f ns (mean %.3f, aim %.3f)%s" \
        $prefix [llength $names] $branches [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
        [mean_late_arrival $sink_pattern] $aim [expr {$delay eq "" ? "" : ", delayed by $delay"}]]
}
# The metrics aim at the registers' mean late arrival, the measure of the skew target. The SDC's
# mean_clock_arrival reads about 0.1 ns earlier, and metrics built to it came out that much before
# the registers' mean, the earliest of the tree (run 054).
set aim_total 0.0
set aim_count 0
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    if {![string match spare_* [get_full_name $pin]] && ![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set aim_total [expr {$aim_total + [late_arrival $pin]}]
        incr aim_count
    }
}
set register_aim [expr {$aim_total / $aim_count}]
puts [format "clock tree: registers' mean late arrival %.3f ns, the SDC's mean arrival %.3f ns" \
    $register_aim [mean_clock_arrival clk slow]]
group_tree $metric_gates metric_group {u_pmf.g_bank*.g_entry*.stored*/CLK} $register_aim
foreach object $kept_clock_objects {
    $object setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# The select registers aim 0.05 ns before the metrics' mean. At the mean, the deeper memories'
# first layouts left their paths into the metrics the worst of clk at +0.22 ns (run 041, layout 2),
# and the skew target has room for the 0.05 ns.
set select_gate [$block findInst u_pmf.u_count_gate.u_cell]
set select_pins {u_pmf.entry_sel*/CLK}
set metric_pins {u_pmf.g_bank*.g_entry*.stored*/CLK}
set select_aim [expr {[mean_late_arrival $metric_pins] - 0.05}]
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

# A level can be a large step: on the full outline it took the registers from 0.11 ns late to
# 0.07 ns early, and no cell before the gate brought them back within 0.03 ns (run 041, layout 3).
# The tree nets that the delay through the gate predicts nearest are tried as well, and the one
# measured nearest the aim is kept.
set through [expr {[mean_late_arrival $select_pins] - [late_arrival [get_pins [$select_gate getName]/CLK]]}]
set best_net [$gate_clock getNet]
set best_miss [expr {[mean_late_arrival $select_pins] - $select_aim}]
lassign [$select_gate getLocation] gate_x gate_y
set own_nets {}
set stack [list [[$select_gate findITerm GCLK] getNet]]
while {[llength $stack]} {
    set stack [lassign $stack net]
    lappend own_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            lappend stack [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
set feeds [lmap net [ranked_feeds [expr {$select_aim - $through}] $gate_x $gate_y] {expr {$net in $own_nets ? [continue] : $net}}]
foreach feed [lrange $feeds 0 7] {
    $gate_clock disconnect
    $gate_clock connect $feed
    estimate_parasitics -placement
    set miss [expr {[mean_late_arrival $select_pins] - $select_aim}]
    if {abs($miss) < abs($best_miss)} {
        set best_net $feed
        set best_miss $miss
    }
}
$gate_clock disconnect
$gate_clock connect $best_net
estimate_parasitics -placement
puts [format "select gate: on %s, select registers at %.3f ns, aim %.3f ns" [$best_net getName] \
    [mean_late_arrival $select_pins] $select_aim]

# Hung a level up, the select registers come about 0.15 ns before the metrics, which alone takes
# half the skew target. Of the cells below, the one before the gate's clock pin that brings them
# nearest their aim is taken, but none that puts them after the metrics' mean. On the full outline
# a sg13g2_buf_2 overshot the old bound of 0.03 ns and the registers stayed 0.12 ns early, the
# earliest of the tree, for 0.33 ns of skew (run 041, layout 1).
set select_buffer ""
if {[mean_late_arrival $select_pins] < $select_aim - 0.06} {
    set best_miss [expr {abs([mean_late_arrival $select_pins] - $select_aim)}]
    foreach cell {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1} {
        set trial [insert_buffer -buffer_cell $cell -load_pins [list [$select_gate getName]/CLK] \
            -buffer_name u_pmf_select_clock_delay -net_name u_pmf_select_clock_delay]
        estimate_parasitics -placement
        set miss [expr {[mean_late_arrival $select_pins] - $select_aim}]
        puts [format "select gate: %s before the gate misses the aim by %+.3f ns" $cell $miss]
        take_out_buffer $trial
        estimate_parasitics -placement
        if {$miss <= 0.05 && abs($miss) < $best_miss} {
            set best_miss [expr {abs($miss)}]
            set select_buffer $cell
        }
    }
    if {$select_buffer ne ""} {
        set_dont_touch [insert_buffer -buffer_cell $select_buffer -load_pins [list [$select_gate getName]/CLK] \
            -buffer_name u_pmf_select_clock_delay -net_name u_pmf_select_clock_delay]
        estimate_parasitics -placement
    }
}
puts [format "select gate: %s, select registers at %.3f ns, aim %.3f ns" \
    [expr {$select_buffer eq "" ? "no delay cell" : $select_buffer}] [mean_late_arrival $select_pins] $select_aim]

# gated branches off the mean
# Routing makes the loop buffer's entry branches the latest, about 0.06 ns more than the placement
# shows (run 027). Gates whose registers come more than 0.08 ns after the mean of all registers, or
# 0.02 ns for a loop buffer entry, are hung a level up the tree where that brings their latest
# register earlier and none below the early bound; an entry's 64 registers spread along the
# channel, so they rarely fit the bounds whole.
set late_bound 0.08
set word_late_bound 0.02
set early_bound 0.07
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
    lmap name [branch_registers $gate] {late_arrival [get_pins $name/CLK]}
}
proc branch_registers {gate} {
    set registers {}
    set output [$gate findITerm GCLK]
    if {$output eq "NULL"} {
        set output [$gate findITerm X]
    }
    set stack [list [$output getNet]]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers [$inst getName]
            } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                lappend stack [[$inst findITerm X] getNet]
            }
        }
    }
    return $registers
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
    set gate [gate_of $pin]
    if {$gate eq ""} {
        # a free register: its leaf buffer stands for the branch, if it drives registers alone
        if {$arrival < $low} {
            set leaf [[lindex [lmap iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
            set loads [lmap iterm [[[$leaf findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[string match clkbuf_* [$leaf getName]]
                    && [llength [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "CLK" ? [continue] : $iterm}}]] == 0} {
                dict set early_gates [$leaf getName] $leaf
            }
        }
        continue
    }
    if {[$gate getName] in $metric_gates || [dict exists $clock_plan [$gate getName]]} {
        continue
    }
    if {$arrival > $high || ([string match u_seq.g_lb*.u_word_gate.u_cell [$gate getName]]
            && $arrival > $register_mean + $word_late_bound)} {
        dict set late_gates [$gate getName] $gate
    } elseif {$arrival < $low && $gate ne $select_gate} {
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
    set before [gate_arrivals $gate]
    $clock_pin disconnect
    $clock_pin connect $up_net
    estimate_parasitics -placement
    set after [gate_arrivals $gate]
    if {[tcl::mathfunc::max {*}$after] < [tcl::mathfunc::max {*}$before] && [tcl::mathfunc::min {*}$after] >= $low} {
        incr raised
    } else {
        $clock_pin disconnect
        $clock_pin connect $old_net
        estimate_parasitics -placement
    }
}

# early branches
# Every gate or free leaf buffer whose registers come more than 0.07 ns before the mean gets delay
# cells before its clock input: of the steps below, from 0.11 to about 0.9 ns, the one that brings
# its earliest register nearest the mean without its latest past the late bound. The metric gates and
# the select registers' gate keep their own aims. A step is taken only where the paths that its
# registers launch keep the setup goal of +0.2 ns, since the later launch costs them what the later
# capture gains others.
set delay_steps {
    sg13g2_buf_2
    sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1
    {sg13g2_dlygate4sd2_1 sg13g2_buf_2}
    {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
    {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
    sg13g2_dlygate4sd3_1
    {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1}
    {sg13g2_dlygate4sd3_1 sg13g2_buf_2}
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
}
set launch_goal 0.2
proc insert_delay {name input cells} {
    set buffers {}
    foreach cell $cells {
        lappend buffers [insert_buffer -buffer_cell $cell -load_pins [list $name/$input] \
            -buffer_name gate_clock_delay -net_name gate_clock_delay]
    }
    estimate_parasitics -placement
    return $buffers
}
proc launch_slack {registers} {
    set paths [find_timing_paths -from [get_cells $registers] -path_delay max -group_path_count 1]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}
}
set delayed 0
set delay_count 0
dict for {name branch} $early_gates {
    set input [expr {[$branch findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set registers [branch_registers $branch]
    set arrivals [gate_arrivals $branch]
    set best_distance [expr {abs($register_mean - [tcl::mathfunc::min {*}$arrivals])}]
    set best ""
    foreach step $delay_steps {
        set buffers [insert_delay $name $input $step]
        set arrivals [gate_arrivals $branch]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set slack [launch_slack $registers]
        foreach buffer [lreverse $buffers] {
            take_out_buffer $buffer
        }
        if {$latest > $high} {
            break
        }
        if {$slack ne "INF" && $slack < $launch_goal} {
            continue
        }
        if {abs($register_mean - $earliest) < $best_distance} {
            set best_distance [expr {abs($register_mean - $earliest)}]
            set best $step
        }
    }
    if {$best ne ""} {
        foreach buffer [insert_delay $name $input $best] {
            set_dont_touch $buffer
            incr delay_count
        }
        incr delayed
    } else {
        estimate_parasitics -placement
    }
}
puts [format "clock tree: %d of %d late gates hung a level up, %d of %d early branches delayed by %d cells, register mean %.3f ns" \
    $raised [dict size $late_gates] $delayed [dict size $early_gates] $delay_count $register_mean]

# late holding registers
# The X and Y wrappers' holding and host read registers take the 512-word macro's longer read by a
# later clock, which the paths that leave them pay for. Each of their gates gets the delay step that
# brings its registers' mean nearest the planned delay after the mean of all registers.
dict for {name offsets} $clock_plan {
    if {![dict exists $offsets delay]} {
        continue
    }
    set gate [$block findInst $name.u_cell]
    if {$gate eq "NULL"} {
        error "cts: no clock gate $name"
    }
    set aim [expr {$register_mean + [dict get $offsets delay]}]
    set arrivals [gate_arrivals $gate]
    set before [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set best_miss [expr {abs($before - $aim)}]
    set best ""
    foreach step $delay_steps {
        set buffers [insert_delay [$gate getName] CLK $step]
        set arrivals [gate_arrivals $gate]
        set miss [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $aim)}]
        foreach buffer [lreverse $buffers] {
            take_out_buffer $buffer
        }
        if {$miss < $best_miss} {
            set best_miss $miss
            set best $step
        }
    }
    if {$best ne ""} {
        foreach buffer [insert_delay [$gate getName] CLK $best] {
            set_dont_touch $buffer
        }
    } else {
        estimate_parasitics -placement
    }
    set arrivals [gate_arrivals $gate]
    puts [format "holding registers: %s from %.3f to %.3f ns, aim %.3f ns (%s)" $name $before \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $aim [expr {$best eq "" ? "no delay" : $best}]]
}

# early SRAM clocks
# Each SRAM clock pin is moved up the tree to the first net of its polarity that reaches it at least
# its planned lead before the mean register arrival at the slow corner, and buffers before the pin
# then bring it back to that point. The read paths gain the time, and the address and write paths,
# which have nanoseconds to spare, lose it. Routing adds up to 0.15 ns to the lead.

# the mean of the registers that make check-clocks counts, spares and clock gates aside
set total 0.0
foreach pin $register_pins {
    set total [expr {$total + [late_arrival $pin]}]
}
set mean [expr {$total / [llength $register_pins]}]
foreach inst [macros] {
    set clock_pin [$inst findITerm A_CLK]
    set pin [get_pins [$inst getName]/A_CLK]
    set target [expr {$mean - [planned [lindex [split [$inst getName] .] 0] lead]}]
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
    # The climb leaves the buffer that drove the pin with no load, and above it any buffer that drove
    # that one alone. On release 6.0 they were seven sg13g2_buf_4 on clk, three in a chain to u_xmem0.
    set unloaded [remove_dangling]
    if {$unloaded} {
        estimate_parasitics -placement
    }
    set_dont_touch [get_cells [$tap getName]]
    set box [$inst getBBox]
    set pin_box [$clock_pin getBBox]
    set above [expr {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$above ? [$box yMax] + 12000 : [$box yMin] - 12000}]
    set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns $edge]]
    # A buffer that takes the pin past its planned point is taken out again, since the plan allows
    # 0.25 ns more lead but only 0.05 ns less.
    set added 0
    while {[late_arrival $pin] < $target - 0.03 && $added < 6} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [$inst getName]/A_CLK] -location $location \
            -buffer_name [$inst getName]_clock_lead -net_name [$inst getName]_clock_lead]
        estimate_parasitics -placement
        if {[late_arrival $pin] > $target} {
            take_out_buffer $buffer
            estimate_parasitics -placement
            break
        }
        set_dont_touch $buffer
        incr added
    }
    puts [format "sram clock: %s from %.3f to %.3f ns, mean %.3f ns, %d buffers, %d unloaded tree cells removed" \
        [$inst getName] $before [late_arrival $pin] $mean $added $unloaded]
}
detailed_placement

# late leaves
# The loop buffer's entries spread their 64 registers along the channel, and the slowest leaves
# of their branches still come 0.15 ns after the mean once routed. A buffer that drives registers
# later than 0.06 ns after the mean is sized up a step (sg13g2_buf_4 to sg13g2_buf_8, or to
# sg13g2_buf_16) where that brings its latest register earlier.
proc buffer_loads_latest {inst} {
    set lates {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend lates [late_arrival [get_pins [[$iterm getInst] getName]/CLK]]
        }
    }
    expr {[llength $lates] ? [tcl::mathfunc::max {*}$lates] : 0.0}
}
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
set late_leaves [dict create]
foreach pin $register_pins {
    if {[late_arrival $pin] <= $register_mean + 0.06} {
        continue
    }
    set driver [lindex [lmap iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver ne "" && [string match clkbuf_* [[$driver getInst] getName]]} {
        dict set late_leaves [[$driver getInst] getName] [$driver getInst]
    }
}
dict for {name leaf} $late_leaves {
    set before [buffer_loads_latest $leaf]
    set step [lsearch $sizes [[$leaf getMaster] getName]]
    if {$step < 0 || $step == [llength $sizes] - 1} {
        continue
    }
    set old_master [[$leaf getMaster] getName]
    replace_cell [get_cells $name] [lindex $sizes [expr {$step + 1}]]
    estimate_parasitics -placement
    if {[buffer_loads_latest $leaf] < $before - 0.005} {
        incr upsized
    } else {
        replace_cell [get_cells $name] $old_master
        estimate_parasitics -placement
    }
}
puts "clock tree: $upsized of [dict size $late_leaves] late leaf buffers sized up"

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
