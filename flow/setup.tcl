set top meizhou_dsp
set results $::env(RESULTS)
source [file dirname [info script]]/views.tcl
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

# scan twins of the plain flops that synthesis may use
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# design
if {$start eq "netlist"} {
    foreach lef $lefs {
        read_lef $lef
    }
} else {
    read_db $results/$start.odb
}
foreach lib $libs {
    read_liberty $lib
}
if {$start eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $top
}
set block [ord::get_db_block]

# constraints and wires
if {![info exists untimed]} {
    read_sdc $::env(SDC)
}
source $platform/setRC.tcl
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}
if {$start ne "netlist"} {
    set_routing_layers -signal Metal2-Metal5
}

# wide control nets
# Register resets are counted by the net at the root of their tree, above any buffer or inverter that
# the layout added (synthesis names its cells _N_). The core reset is the root that reaches the most,
# ties apart. The tie nets are the outputs of every tie cell.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc tree_root {net} {
    while {[set driver [driver_iterm $net]] ne ""} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [regexp {^_[0-9]+_$} [$inst getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}
proc reset_roots {} {
    set counts [dict create]
    foreach net [$::block getNets] {
        set count 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                incr count
            }
        }
        if {$count} {
            dict incr counts [tree_root $net] $count
        }
    }
    return $counts
}
proc tie_driven {net} {
    set driver [driver_iterm $net]
    expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}
proc core_reset_net {} {
    set best ""
    set most 0
    dict for {net count} [reset_roots] {
        if {![tie_driven $net] && $count > $most} {
            set best $net
            set most $count
        }
    }
    if {$best eq ""} {
        error "no net reaches a register reset"
    }
    return $best
}
proc tie_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return $nets
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
