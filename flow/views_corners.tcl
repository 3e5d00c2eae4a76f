set top meizhou_dsp
set results $::env(RESULTS)
source [file dirname [info script]]/views.tcl
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

# mended liberty
# The platform's copy of the program SRAM's view gives the read data's capacitance limit in farads
# under a picofarad unit, which leaves no load at all. A copy with the kit's 0.064 pF is read instead.
proc mended {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\1"0.064"} text]} {
        return $path
    }
    file mkdir $::results/liberty
    set copy $::results/liberty/[file tail $path]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

# libraries by corner
set corner_libs [dict create \
    slow [list [view lib sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell]] \
    fast [list [view lib sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_stdcell]]]
foreach sram $srams {
    dict lappend corner_libs slow [mended [view lib ${sram}_slow_1p08V_125C.lib sg13g2_sram]]
    dict lappend corner_libs fast [mended [view lib ${sram}_fast_1p32V_m55C.lib sg13g2_sram]]
}

# extraction as the sign-off does it
# The kit's rules are nominal, and the sign-off scales every capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88}

proc open_stage {name} {
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner files} $::corner_libs {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
    read_db $::results/$name.odb
    set ::block [ord::get_db_block]
    read_constraints
    source $::platform/setRC.tcl
    set_dont_use {
        sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
        sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
    }
    set_routing_layers -signal Metal2-Metal5
}

# constraints of the layout
# scan_en is left free, so that repairs also see the shift paths, which the sign-off then
# holds by case analysis in its own modes. The SRAM inputs keep 0.1 ns more hold in hand for the
# macros' own spread.
proc read_constraints {} {
    uplevel #0 [list source $::env(SDC)]
    unset_case_analysis [get_ports scan_en]
    set_clock_uncertainty -hold 0.15 [get_pins [lmap inst [macros] {string cat [$inst getName] /A_CLK}]]
}

proc macros {} {
    lmap inst [$::block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}
}

# extracted parasitics, scaled per corner
# OpenROAD's extractor runs in a session of its own on a DEF copy of the layout, as the sign-off's
# does. The layout session's own extractor read about 6% more capacitance from the same rules, and
# setRC.tcl had left 2 ohm on each via against the LEF's 20, so its SPEF gave the worst setup path
# 0.086 ns less slack than the sign-off's (design review, R6-2). The rules hold one model, so the
# corners are made by scaling the capacitance unit, as the sign-off does.
proc read_extracted {name} {
    set layout $::results/$name.extract.def
    set script $::results/$name.extract.tcl
    write_def $layout
    set channel [open $script w]
    foreach lef $::lefs {
        puts $channel [list read_lef $lef]
    }
    puts $channel [list read_def $layout]
    puts $channel [list extract_parasitics -ext_model_file $::extraction_rules]
    puts $channel [list write_spef $::results/$name.spef]
    close $channel
    exec openroad -no_splash -no_init -threads $::threads -exit $script >@ stdout 2>@ stderr
    file delete $layout

    set channel [open $::results/$name.spef]
    set text [read $channel]
    close $channel
    dict for {corner scale} $::capacitance_scale {
        set corner_spef $::results/${name}_$corner.spef
        set channel [open $corner_spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $channel
        read_spef -corner $corner $corner_spef
    }
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
