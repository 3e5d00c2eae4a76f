set ::clock_tree_built 1
source [file dirname [info script]]/views_corners.tcl
source [file dirname [info script]]/eco_common.tcl
open_stage 0_start
set patch_list $::env(ECO_PATCH_LIST)

# the start's cells
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [[$inst getMaster] getName]
}

# The patched RTL's netlist has no scan, clock tree or repair buffers, so taking it on here also
# undoes those. This session is only read: the gates that the new netlist brings into the changed
# cones are written out and applied to the start in a session of their own.
adopt_netlist $::env(ECO_NETLIST)

proc brought {iterm} {
    expr {$iterm ne "" && ![dict exists $::start [[$iterm getInst] getName]]}
}

# inputs that a brought gate now drives
# Scan outputs are left out: scan is stitched after synthesis, so the new netlist ties them low.
set endpoints {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [brought [driver $net]]} {
            lappend endpoints [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_* [$bterm getName]] && [brought [driver $net]]} {
        lappend endpoints [list PORT [$bterm getName] [$net getName]]
    }
}

# fan-in of the endpoints through brought gates
set cells [dict create]
set reads [dict create]
set queue [lmap endpoint $endpoints {lindex $endpoint 2}]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set iterm [driver [$block findNet $name]]
    set inst [$iterm getInst]
    if {[dict exists $cells [$inst getName]]} {
        continue
    }
    set pins {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![$pin isInputSignal] && ![$pin isOutputSignal]} {
            continue
        }
        lappend pins [[$pin getMTerm] getName] [$net getName]
        if {[$pin isInputSignal]} {
            set source [driver $net]
            if {[brought $source]} {
                lappend queue [$net getName]
            } elseif {$source ne ""} {
                dict set reads [$net getName] "[[$source getInst] getName]/[[$source getMTerm] getName]"
            } else {
                dict set reads [$net getName] PORT
            }
        }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# patch list
set channel [open $patch_list w]
foreach endpoint $endpoints {
    puts $channel [list endpoint {*}$endpoint]
}
dict for {name cell} $cells {
    puts $channel [list cell $name {*}$cell]
}
dict for {name source} $reads {
    puts $channel [list reads $name $source]
}
close $channel
puts "eco patch: [llength $endpoints] endpoints, [dict size $cells] gates, [dict size $reads] nets read"
