source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/eco_common.tcl
set results $::env(RESULTS)
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads
foreach lef $lefs {
    read_lef $lef
}
read_def $results/2_edit.def
set block [ord::get_db_block]

set touched [dict create]
foreach name [split [string trim [read [set channel [open $results/2_touched.txt]]]] \n] {
    dict set touched $name 1
}
close $channel

# held wiring
# The router moves the wires of neighbours that it needs for pin access, clock nets among them, and
# takes no fixed or dont_touch marking on a regular net. Every net that the ECO does not touch is
# therefore made special here, with its shapes as special wires, so that the router sees them as
# fixed. This session is a scratch: only the touched nets' routes leave it.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set count 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                } else {
                    odb::dbSBox_create $swire $via $x $y NONE
                }
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr count
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

# The path iterator leaves out the wires' patches (DEF RECT), so they are read from the DEF itself.
set patches [dict create]
set channel [open $results/2_edit.def]
set section ""
set name ""
while {[gets $channel line] >= 0} {
    if {[regexp {^(NETS|END NETS)} $line -> section]} {
        continue
    }
    if {$section ne "NETS"} {
        continue
    }
    regexp {^\s+- (\S+)} $line -> name
    if {[regexp {(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
            -> layer x y dx1 dy1 dx2 dy2]} {
        dict lappend patches [string map {\\ ""} $name] [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    } elseif {[string match *RECT* $line]} {
        error "eco route: unread patch: $line"
    }
}
close $channel

set held_nets {}
set shapes 0
set tech [ord::get_db_tech]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set key [string map {\\ ""} [$net getName]]
    set patch_list [expr {[dict exists $patches $key] ? [dict get $patches $key] : {}}]
    incr shapes [hold_net $net]
    set swire [lindex [$net getSWires] 0]
    foreach patch $patch_list {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr shapes
    }
    lappend held_nets $net
}
puts "eco route: [llength $held_nets] nets held with $shapes shapes, [dict size $touched] nets to route"

# routing of the touched nets
# Metal4 and above stay as they are: the changed nets use Metal2 and Metal3, and Metal1 only for pin
# access.
set_routing_layers -signal Metal2-Metal3
set_global_routing_layer_adjustment Metal2-Metal3 0.1
global_route -verbose
detailed_route -output_drc $results/3_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal3 \
    -verbose 1

set markers 0
if {[file exists $results/3_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [set channel [open $results/3_route_drc.rpt]]]]
    close $channel
}
set unrouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
puts "eco route: $markers router markers, [llength $unrouted] touched nets without wires $unrouted"
if {$markers || [llength $unrouted]} {
    error "eco route: the touched nets did not route clean"
}
# Only the touched nets leave this session, and the held nets' patches can't be written as special
# wiring, so their shapes are dropped before the layout is written.
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $results/3_route.def
