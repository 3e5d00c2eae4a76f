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

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
