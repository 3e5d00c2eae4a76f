source [file join [file dirname [info script]] .. flow views.tcl]
set corner $::env(CHECK_CORNER)

# libraries of the corner
set corner_files [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
} $corner]
read_liberty [view lib [lindex $corner_files 0] sg13g2_stdcell]
foreach sram $srams {
    read_liberty [view lib $sram[lindex $corner_files 1] sg13g2_sram]
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# constraints behind the tree, and the layout's parasitics
set ::clock_tree_built 1
source $::env(SDC)
set spef $::env(RESULTS)/final_$corner.spef
if {![file exists $spef]} {
    puts "FAIL no parasitics $spef"
    exit 1
}
read_spef $spef
