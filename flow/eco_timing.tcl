# timing ECO on the routed release 1.1 layout
# The cell Liberty is the one that STDCELL_LIB_DIR names (the kit's own revision), and the wires are
# the sign-off's own extraction of the start. Cells on the failing and near-failing paths are sized;
# every other cell is held where it stands, the sized cells are legalised into the free sites beside
# them, and only the nets whose pins changed or moved are routed again. No cell is placed anew, the
# clock tree is kept, and nothing else is rerouted.
set ::clock_tree_built 1
source [file dirname [info script]]/views_corners.tcl
source [file dirname [info script]]/eco_common.tcl
if {![info exists ::env(STDCELL_LIB_DIR)]} {
    error "eco timing: STDCELL_LIB_DIR is not set, so the stage would time with the flow's default library"
}
open_stage 0_start
set report [open $results/2_edit.txt w]
eco_routing_resources

# setup slack to aim for on the sign-off's extraction, and the least hold slack that may remain
set setup_margin $::env(ECO_SETUP_MARGIN)

# the sign-off's parasitics of the start, one file a corner
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(SIGNOFF_PARASITICS)/$name.spef
    if {![file readable $spef]} {
        error "eco timing: no sign-off parasitics at $spef"
    }
    read_spef -corner $corner $spef
}

# worst slack of a corner and side, from the timer's endpoint report
proc worst {corner delay} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1]
    set slacks {}
    foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)$} $text] {
        lappend slacks $slack
    }
    if {![llength $slacks]} {
        error "eco timing: no $delay slack at $corner in: $text"
    }
    tcl::mathfunc::min {*}$slacks
}

proc slacks {label} {
    set line "$label:"
    foreach corner {slow fast} {
        foreach {side delay} {setup max hold min} {
            set value [worst $corner $delay]
            dict set ::slack $label $corner $side $value
            append line [format " %s %s %+.3f ns" $side $corner $value]
        }
    }
    puts $line
    puts $::report $line
}
slacks before
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 > $results/2_edit_paths_before.rpt

# the start's cells without the fill: master, place and placement status
# The fill leaves before the repair and the finish stage fills the rows again.
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# The clock tree is kept: its buffers and gates are left alone by the repair.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set source [driver $net]
    if {$source ne "" && ![[[$source getInst] getMaster] isSequential]} {
        lappend clock_cells [[$source getInst] getName]
    }
}
set_dont_touch [get_cells [lsort -unique $clock_cells]]

# sizing
# Every path under the margin starts at a register of the path-metric file's entry select. The
# cells of those paths are sized on the sign-off's parasitics; no buffer is added. The repair runs
# before the incremental global route opens, since in that mode it times each changed net on a
# global route and aimed about 50 ps lower on this start.
repair_setup_by_sizing $setup_margin
unset_dont_touch [get_cells [lsort -unique $clock_cells]]
global_route -start_incremental

set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        error "eco timing: the repair added $name, which the stage does not allow"
    }
    lassign [dict get $start $name] master
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $inst
        puts $report "resized $name $master -> [[$inst getMaster] getName]"
    }
}
if {[dict size $start] != [llength [$block getInsts]]} {
    error "eco timing: the repair removed cells"
}
if {![llength $resized]} {
    error "eco timing: the repair sized nothing"
}

# A cell whose size the repair tried and took back may have been shifted on the way: it goes back
# to its place in the start.
set returned 0
foreach inst [$block getInsts] {
    lassign [dict get $start [$inst getName]] master location
    if {[lsearch -exact $resized $inst] < 0 && $location ne [$inst getLocation]} {
        $inst setLocation {*}$location
        incr returned
    }
}
puts $report "returned to their start places: $returned cells whose size the repair took back"

# legalisation of only the sized cells
# Every other cell is locked while the sized ones find legal sites, and gets its status back after.
foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set status [lindex [dict get $start [$inst getName]] 2]
    if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
    }
}
check_placement

set moved {}
foreach inst [$block getInsts] {
    lassign [dict get $start [$inst getName]] master location
    if {$location ne [$inst getLocation]} {
        if {[lsearch -exact $resized $inst] < 0} {
            error "eco timing: [$inst getName] moved, though it was not sized"
        }
        lappend moved $inst
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        puts $report [format "moved %s by %.2f um" [$inst getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]]
    }
}

# nets whose pins changed: every net on a sized cell
set nets [dict create]
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
destroy_wires [dict values $nets]
global_route -end_incremental
puts $report "nets rerouted: [join [lsort [dict keys $nets]] { }]"
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $results/2_edit_drc.rpt -verbose 1
if {[check_antennas -report_file $results/2_edit_antenna.rpt]} {
    error "eco timing: antenna violations on the rerouted nets"
}

# the same cells' slack on the start's parasitics, as a check of the repair's aim; the sign-off
# extracts the routed result afresh
slacks "after sizing, start parasitics"
set line [format "eco timing: %d cells sized, %d moved, %d nets rerouted" [llength $resized] [llength $moved] [dict size $nets]]
puts $line
puts $report $line

# the [frozen] exceptions of the ECO's sign-off: the sized cells that moved (the placement is kept;
# a size alone is no change to it)
set channel [open $results/frozen_except.txt w]
foreach inst [lsort [lmap inst $moved {$inst getName}]] {
    puts $channel $inst
}
close $channel
close $report
save_stage 2_edit
