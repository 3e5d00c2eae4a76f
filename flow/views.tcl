# the platform's view where it has one, else the kit's
# The cell Liberty comes from the folder that STDCELL_LIB_DIR names, the kit's own revision, which the
# sign-off's corners also read.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {![info exists ::env(STDCELL_LIB_DIR)]} {
    error "STDCELL_LIB_DIR is not set"
}

proc view {kind name library} {
    if {$kind eq "lib" && [string match sg13g2_stdcell_* $name]} {
        return $::env(STDCELL_LIB_DIR)/$name
    }
    set path $::platform/$kind/$name
    if {![file exists $path]} {
        set path $::kit/$library/$kind/$name
    }
    return $path
}

set lefs [list [view lef sg13g2_tech.lef sg13g2_stdcell] [view lef sg13g2_stdcell.lef sg13g2_stdcell]]
set libs [list [view lib sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell]]
foreach sram $srams {
    lappend lefs [view lef $sram.lef sg13g2_sram]
    lappend libs [view lib ${sram}_slow_1p08V_125C.lib sg13g2_sram]
}

# the layout tool's own commands, from the hook file that the tool set names
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
