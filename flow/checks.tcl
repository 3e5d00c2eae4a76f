# every pattern of a constraint must match something
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::sta::$command ::sta::unchecked_$command
    proc ::sta::$command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [unchecked_COMMAND {*}$options $pattern]]} {
                error "COMMAND $pattern matches nothing"
            }
        }
        set found [unchecked_COMMAND {*}$args]
        if {![llength $found]} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
    if {[info commands ::$command] ne ""} {
        rename ::$command ""
    }
    interp alias {} ::$command {} ::sta::$command
}

set start 7_place
source [file dirname [info script]]/setup.tcl
set failures {}

# constrained endpoints
estimate_parasitics -placement
# The spare flops stand behind their spare clock gate, held closed, so they are the only registers
# that may be unclocked; any other line of the report fails.
check_setup -verbose > $results/check_setup.rpt
set channel [open $results/check_setup.rpt]
set warning ""
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[string match Warning:* $line]} {
        set warning $line
        if {![string match "*unclocked register/latch pins*" $line]} {
            lappend failures "check_setup: $line"
        }
    } elseif {![string match "*unclocked register/latch pins*" $warning] || ![string match spare_*/CLK [string trim $line]]} {
        lappend failures "check_setup: $warning [string trim $line]"
    }
}
close $channel

# legal cells and macros
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# connected supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed"
