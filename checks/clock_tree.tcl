source [file join [file dirname [info script]] timing_setup.tcl]
set failures {}

# late arrival of a rising clock edge at a pin
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
        return ""
    }
    return $late
}

# planned offsets of the SRAM path budget
# The X and Y macros' clock leads (and any holding register gate's delay) are checked against the
# plan at the slow corner, apart from the skew. A lead may come 0.05 ns short, which the read's
# +0.30 ns aim allows, or 0.25 ns long, which only the macro's input paths pay. CLOCK_FAULT names a
# macro whose clock pin is first hung on the clock net of one of its holding registers, a copy of
# the layout with that lead missing, which must fail.
set lead_short 0.05
set lead_long 0.25
set delay_tolerance 0.05
set clock_plan [dict create]
set plan_channel [open [file join [file dirname [info script]] .. flow sram_clock_plan.tsv]]
foreach line [lrange [split [string trim [read $plan_channel]] \n] 1 end] {
    if {[llength $line] != 3 || [lindex $line 1] ni {lead delay} || ![string is double -strict [lindex $line 2]]} {
        puts "FAIL unreadable clock plan line: $line"
        exit 1
    }
    dict set clock_plan [lindex $line 0] [lindex $line 1] [lindex $line 2]
}
close $plan_channel
proc gate_registers {gate} {
    set found {}
    set stack [list [get_nets -of_objects [get_pins $gate/GCLK]]]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend found $pin
            } elseif {[string match sg13g2_buf* $master]} {
                lappend stack [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]]
            }
        }
    }
    return $found
}
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) ne ""} {
    set fault_block [[[ord::get_db] getChip] getBlock]
    set macro [$fault_block findInst $::env(CLOCK_FAULT).u_sram]
    set holding [lindex [gate_registers $::env(CLOCK_FAULT).u_hold0_gate.u_cell] 0]
    if {$macro eq "NULL" || $holding eq ""} {
        puts "FAIL clock plan fault: no macro or holding register in $::env(CLOCK_FAULT)"
        exit 1
    }
    set clock_iterm [$macro findITerm A_CLK]
    set net [[sta::sta_to_db_pin $holding] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $net
    puts "clock plan fault: $::env(CLOCK_FAULT) clocked from [$net getName], its lead taken away"
}
set planned_pins {}
dict for {name offsets} $clock_plan {
    if {[dict exists $offsets delay]} {
        foreach pin [gate_registers $name.u_cell] {
            lappend planned_pins [get_full_name $pin]
        }
    }
}

set skew_target 0.27
foreach clock {clk hclk} {
    set period [get_property [get_clocks $clock] period]
    set registers {}
    set names {}
    set macros {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        # spare flops stand behind a spare clock gate that is held closed
        if {[string match sg13g2_slgcp* $master] || [string match spare_* [get_full_name $cell]]} {
            continue
        }
        set late [arrival $pin]
        if {$late eq ""} {
            lappend failures "$clock: no arrival at [get_full_name $pin]"
            continue
        }
        if {[string match RM_IHPSG13* $master]} {
            lappend macros [get_full_name $pin] $late
        } elseif {[get_full_name $pin] in $planned_pins} {
            continue
        } else {
            lappend registers $late
            lappend names [get_full_name $pin]
        }
    }
    if {![llength $registers]} {
        lappend failures "$clock: no register clock pin is timed"
        continue
    }

    # insertion delay and skew at the registers, the SRAM clock pins apart
    set order [lsort -real -indices $registers]
    set earliest [lindex $registers [lindex $order 0]]
    set latest [lindex $registers [lindex $order end]]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set skew [expr {$latest - $earliest}]
    puts [format "clock %s %s: %d registers, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
        $clock $corner [llength $registers] $earliest $latest $mean $skew]
    puts [format "clock %s %s: earliest %s, latest %s" \
        $clock $corner [lindex $names [lindex $order 0]] [lindex $names [lindex $order end]]]
    # targets of the specification, Clock tree
    if {$latest > 0.25 * $period} {
        lappend failures [format "%s: insertion delay %.3f ns is over a quarter of the %.3f ns period" $clock $latest $period]
    }
    if {$skew > $skew_target} {
        lappend failures [format "%s: skew %.3f ns is over %.3f ns" $clock $skew $skew_target]
    }

    # registers behind a clock gate and those on free branches, with the gates and buffers between the
    # root and each, which shows whether the gates or the depth set the spread
    set groups {}
    foreach name $names late $registers {
        set gated 0
        set stages 0
        set pin [get_pins $name]
        while {1} {
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {![llength $driver]} break
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            incr stages
            if {[string match sg13g2_slgcp* $master]} {
                set gated 1
                set pin [get_pins [get_full_name $cell]/CLK]
            } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
                set pin [get_pins [get_full_name $cell]/A]
            } else {
                break
            }
        }
        dict lappend groups [expr {$gated ? "gated" : "free"}] [list $late $stages]
    }
    foreach kind {free gated} {
        if {![dict exists $groups $kind]} continue
        set lates [lmap item [dict get $groups $kind] {lindex $item 0}]
        set depths [lmap item [dict get $groups $kind] {lindex $item 1}]
        puts [format "clock %s %s: %s registers %d, arrival %.3f to %.3f ns (mean %.3f), %d to %d cells from the root" \
            $clock $corner $kind [llength $lates] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
            [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    }

    # the port registers: those that an input port reaches and those that reach an output port, for
    # clock balancing at the chip's top
    set ports_in [lmap port [all_inputs] {expr {[get_name $port] in {clk hclk} ? [continue] : $port}}]
    set port_cells {}
    foreach path [find_timing_paths -from $ports_in -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
        set start [get_property $path startpoint]
        if {![$start is_top_level_port]} {
            lappend port_cells [get_full_name [get_cells -of_objects $start]]
        }
    }
    set port_lates {}
    foreach cell [lsort -unique $port_cells] {
        set clock_pin [get_pins -quiet $cell/CLK]
        if {![llength $clock_pin]} continue
        set name [get_full_name $clock_pin]
        set index [lsearch -exact $names $name]
        if {$index >= 0} {
            lappend port_lates [lindex $registers $index]
        }
    }
    if {[llength $port_lates]} {
        puts [format "clock %s %s: port registers %d, arrival %.3f to %.3f ns (mean %.3f)" $clock $corner \
            [llength $port_lates] [tcl::mathfunc::min {*}$port_lates] [tcl::mathfunc::max {*}$port_lates] \
            [expr {[tcl::mathop::+ {*}$port_lates] / [llength $port_lates]}]]
    } else {
        lappend failures "$clock: no port register found"
    }

    # SRAM clocks lead the registers by their planned offsets
    foreach {pin late} $macros {
        set lead [expr {$mean - $late}]
        set planned [dict get $clock_plan [lindex [split $pin .] 0] lead]
        puts [format "clock %s %s: %s at %.3f ns leads the mean by %.3f ns, planned %.3f ns" $clock $corner $pin $late $lead $planned]
        if {$corner eq "slow" && ($lead < $planned - $lead_short || $lead > $planned + $lead_long)} {
            lappend failures [format "%s: %s leads the mean by %.3f ns, planned %.3f ns (-%.2f/+%.2f)" \
                $clock $pin $lead $planned $lead_short $lead_long]
        }
    }
    if {$clock eq "clk"} {
        set clk_mean $mean
    }
}

# holding register groups clocked later by their planned delays
dict for {name offsets} $clock_plan {
    if {![dict exists $offsets delay]} {
        continue
    }
    set lates [lmap pin [gate_registers $name.u_cell] {arrival $pin}]
    if {![llength $lates]} {
        lappend failures "$name: no register behind the gate"
        continue
    }
    set delay [expr {[tcl::mathop::+ {*}$lates] / [llength $lates] - $clk_mean}]
    set planned [dict get $offsets delay]
    puts [format "clock clk %s: %s, %d registers at %.3f to %.3f ns, %.3f ns after the mean, planned %.3f ns" $corner $name \
        [llength $lates] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] $delay $planned]
    if {$corner eq "slow" && abs($delay - $planned) > $delay_tolerance} {
        lappend failures [format "%s: delay %.3f ns, planned %.3f +- %.2f ns" $name $delay $planned $delay_tolerance]
    }
}

# the path metric file's select registers against the metrics that they feed
# The select registers are hung a level higher in the tree, so that they launch no later than the
# metrics they feed by more than the skew target, and the hold of their paths is shown here.
set select_lates {}
foreach pin [get_pins {u_pmf.entry_sel*/CLK u_pmf.read_sel*/CLK u_pmf.write_sel*/CLK}] {
    lappend select_lates [arrival $pin]
}
set metric_lates [lmap pin [get_pins u_pmf.g_bank*.g_entry*.stored*/CLK] {arrival $pin}]
if {![llength $select_lates] || ![llength $metric_lates]} {
    lappend failures "no select register or metric found"
} else {
    set select_latest [tcl::mathfunc::max {*}$select_lates]
    set metric_earliest [tcl::mathfunc::min {*}$metric_lates]
    set hold_paths [find_timing_paths -from [get_cells {u_pmf.entry_sel* u_pmf.read_sel* u_pmf.write_sel*}] -path_delay min]
    set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : "none"}]
    puts [format "clock clk %s: select registers %.3f to %.3f ns (mean %.3f), metrics %.3f to %.3f ns (mean %.3f); latest select after earliest metric %.3f ns; worst hold from the selects %s ns" \
        $corner [tcl::mathfunc::min {*}$select_lates] $select_latest [expr {[tcl::mathop::+ {*}$select_lates] / [llength $select_lates]}] \
        $metric_earliest [tcl::mathfunc::max {*}$metric_lates] [expr {[tcl::mathop::+ {*}$metric_lates] / [llength $metric_lates]}] \
        [expr {$select_latest - $metric_earliest}] $hold]
    if {$select_latest - $metric_earliest > $skew_target} {
        lappend failures [format "select registers launch %.3f ns after the earliest metric, over the skew target" \
            [expr {$select_latest - $metric_earliest}]]
    }
    if {$hold eq "none" || $hold < 0.0} {
        lappend failures "hold from the select registers: $hold"
    }
}

# the path metric file's metrics among themselves
# The compare-select loop runs from metric to metric, so their spread is bounded at the slow corner,
# where the loop binds.
set metric_skew_target 0.10
if {[llength $metric_lates]} {
    set metric_skew [expr {[tcl::mathfunc::max {*}$metric_lates] - [tcl::mathfunc::min {*}$metric_lates]}]
    puts [format "clock clk %s: %d metric registers, skew %.3f ns" $corner [llength $metric_lates] $metric_skew]
    if {$corner eq "slow" && $metric_skew > $metric_skew_target} {
        lappend failures [format "metric registers: skew %.3f ns is over %.3f ns" $metric_skew $metric_skew_target]
    }
}

# registers behind the delay cells of early branches
# Those registers capture later than the tree alone would clock them, so the hold of every path into
# them is shown at each corner.
set delayed_pins {}
foreach cell [get_cells -quiet *clock_delay*] {
    set stack [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    while {[llength $stack]} {
        set stack [lassign $stack net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set load [get_cells -of_objects $pin]
            set master [get_property $load ref_name]
            if {[get_property $pin lib_pin_name] eq "CLK" && ![string match sg13g2_slgcp* $master]} {
                lappend delayed_pins $pin
            } elseif {[string match sg13g2_slgcp* $master]} {
                lappend stack [get_nets -of_objects [get_pins [get_full_name $load]/GCLK]]
            } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]} {
                lappend stack [get_nets -of_objects [get_pins -of_objects $load -filter "direction==output"]]
            }
        }
    }
}
if {[llength $delayed_pins]} {
    set delayed_cells [get_cells -of_objects $delayed_pins]
    set hold_paths [find_timing_paths -to $delayed_cells -path_delay min]
    set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : "none"}]
    puts [format "clock clk %s: %d delay cells on early branches, %d registers behind them, worst hold into them %s ns" \
        $corner [llength [get_cells -quiet *clock_delay*]] [llength $delayed_pins] $hold]
    if {$hold eq "none" || $hold < 0.0} {
        lappend failures "hold into the delayed registers: $hold"
    }
} else {
    puts "clock clk $corner: no delay cell on an early branch"
}

# tree cells that reach no clock pin
# Every buffer, inverter and delay cell of the clk and hclk trees, behind the clock gates too, must
# drive the clock pin of a register, clock gate or SRAM (a LEF pin of use CLOCK), directly or
# through other tree cells.
set tree_block [[[ord::get_db] getChip] getBlock]
set tree_cells {}
set stack {}
foreach clock {clk hclk} {
    set port [$tree_block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend failures "$clock: no clock net at the port"
        continue
    }
    lappend stack [$port getNet]
    set clock_of([[$port getNet] getName]) $clock
}
while {[llength $stack]} {
    set stack [lassign $stack net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
            lappend tree_cells $inst
            set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set output [$inst findITerm GCLK]
        } else {
            continue
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
            set clock_of([[$output getNet] getName]) $clock_of([$net getName])
        }
    }
}
if {![llength $tree_cells]} {
    lappend failures "no buffer found on the clock trees"
}

# the leaves first, since a cell reaches a clock pin only through its loads
set reaching [dict create]
foreach inst [lreverse $tree_cells] {
    set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
    set reaches 0
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[dict exists $reaching [$load getName]] ? [dict get $reaching [$load getName]] : [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set reaches 1
                break
            }
        }
    }
    dict set reaching [$inst getName] $reaches
}
set unloaded 0
foreach inst $tree_cells {
    if {![dict get $reaching [$inst getName]]} {
        set input [[$inst findITerm A] getNet]
        lappend failures [format "clock tree cell %s (%s on %s) reaches no clock pin" \
            [$inst getName] [[$inst getMaster] getName] $clock_of([$input getName])]
        incr unloaded
    }
}
puts [format "clock trees: %d buffers, inverters and delay cells, %d reach no clock pin" [llength $tree_cells] $unloaded]

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "clock trees at $corner passed"
