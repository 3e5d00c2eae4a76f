set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow views_corners.tcl]
set stage [expr {[info exists ::env(MARGIN_STAGE)] ? $::env(MARGIN_STAGE) : "9_groute"}]
open_stage $stage
if {$stage eq "9_groute"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
    foreach corner [dict keys $::corner_libs] {
        read_spef -corner $corner $::results/final_$corner.spef
    }
} else {
    read_extracted $stage
}

# worst slack at the slow corner of each SRAM's read paths (from its clock pin) and of the paths
# into its address, data and control pins
proc worst {args} {
    with_output_to_variable text [list report_checks -path_delay max -scenes slow -format end {*}$args]
    set slacks [lmap {-> slack} [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)$} $text] {set slack}]
    if {![llength $slacks]} {
        error "sram paths: no path for $args"
    }
    tcl::mathfunc::min {*}$slacks
}
set failures {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros]] {
    set name [$inst getName]
    set read [worst -from [get_pins $name/A_CLK]]
    set write [worst -to [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
    puts [format "sram paths: %-16s read %.3f ns, address and write %.3f ns" $name $read $write]
    if {$read < 0.0 || $write < 0.0} {
        lappend failures $name
    }
}
if {[llength $failures]} {
    puts "FAIL sram paths: setup missed at [join $failures {, }]"
    exit 1
}
puts "sram paths at $stage passed"
