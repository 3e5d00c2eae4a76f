set ::clock_tree_built 1
source [file dirname [info script]]/views_corners.tcl
source [file dirname [info script]]/eco_common.tcl
open_stage 0_start
set report [open $results/2_edit.txt w]

# patch list, spare map and spare plan
set patch_endpoints {}
set patch_reads [dict create]
foreach line [split [string trim [read [set channel [open $::env(ECO_PATCH_LIST)]]]] \n] {
    switch -- [lindex $line 0] {
        endpoint {lappend patch_endpoints [lrange $line 1 2]}
        reads {dict set patch_reads [lindex $line 1] [lindex $line 2]}
        cell {}
        default {error "eco: unread line in the patch list: $line"}
    }
}
close $channel
set map [table_rows $::env(ECO_SPARE_MAP)]
set plan [dict create]
foreach row [table_rows $::env(SPARE_PLAN)] {
    lassign $row group unit x y name master
    dict set plan $name [list $group $master]
}

# Cells of the map that are not spares are the patch's endpoints, and must be exactly those of the
# patch list.
set endpoints {}
foreach row $map {
    lassign $row cell pin net
    if {![dict exists $plan $cell]} {
        lappend endpoints [list $cell $pin]
    }
}
if {[lsort $endpoints] ne [lsort $patch_endpoints]} {
    error "eco: the map moves the inputs $endpoints, the patch list $patch_endpoints"
}

# A net that the map reads from the start must carry a signal that the patch reads: its driver, or
# the driver of a net that it buffers, drives one of the patch's reads. The patch list names a net
# by its name in the new netlist, so the drivers are compared.
set patch_sources [dict create]
dict for {name source} $patch_reads {
    dict set patch_sources $source $name
}

proc source_of {net} {
    set source [driver $net]
    expr {$source eq "" ? "PORT" : [pin_name $source]}
}

proc buffered_from {net} {
    set nets [list $net]
    while {1} {
        set source [driver $net]
        if {$source eq "" || ![string match {sg13g2_buf_*} [[[$source getInst] getMaster] getName]]} {
            return $nets
        }
        set net [[[$source getInst] findITerm A] getNet]
        lappend nets $net
    }
}

foreach row $map {
    lassign $row cell pin name
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match spare_* $name]} {
        continue
    }
    set match ""
    foreach candidate [buffered_from $net] {
        if {[dict exists $patch_sources [source_of $candidate]]} {
            set match $candidate
            break
        }
    }
    if {$match eq ""} {
        error "eco: the map reads $name, which carries no signal that the patch reads"
    }
    if {$match ne $net} {
        puts $report "reads $name, a buffered copy of [$match getName]"
    }
}

# Each spare of the map must be unused: inputs on its group's ties, output open.
set used [dict create]
foreach row $map {
    lassign $row cell pin name
    if {[dict exists $plan $cell]} {
        dict set used $cell 1
    }
}
foreach cell [dict keys $used] {
    lassign [dict get $plan $cell] group master
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco: spare $cell is missing or not a $master"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "eco: spare $cell already drives [$net getName]"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${group}_tie* [$net getName]])} {
            error "eco: spare [pin_name $iterm] is not on its group's ties"
        }
    }
}

# the start's cells and places, for the check at the end
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# reconnection
# The spares are dont_touch from their stage on; the mark is lifted for the edit and set again.
set touched [dict create]
foreach row $map {
    lassign $row cell pin name
    set inst [$block findInst $cell]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    set old [$iterm getNet]
    foreach other [list $net $old] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
        puts $report "[pin_name $iterm] from [$old getName] to $name"
    } else {
        puts $report "[pin_name $iterm] to $name"
    }
    $iterm connect $net
    $inst setDoNotTouch $keep
    dict set touched $name $net
}
destroy_wires [dict values $touched]

# nothing but connections may change
set cells_after [dict create]
foreach inst [$block getInsts] {
    dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
    error "eco: a cell was added, removed, resized or moved"
}
foreach net [dict values $touched] {
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
    if {$drivers != 1 && ![llength [$net getBTerms]]} {
        error "eco: net [$net getName] has $drivers drivers"
    }
}

# used spares and touched nets, for the route stage and the spare check
set channel [open $results/used_spares.txt w]
foreach cell [lsort [dict keys $used]] {
    puts $channel $cell
}
close $channel
set channel [open $results/2_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel
puts $report "[dict size $used] spares used, [dict size $touched] nets touched"
close $report
puts "eco edit: [dict size $used] spares used, [dict size $touched] nets touched"
save_stage 2_edit
