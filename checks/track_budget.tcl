set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow views_corners.tcl]
set stage [expr {[info exists ::env(TRACK_STAGE)] ? $::env(TRACK_STAGE) : "9_groute"}]
set scale [expr {[info exists ::env(TRACK_SCALE)] ? $::env(TRACK_SCALE) : 1.0}]
set output [expr {[info exists ::env(TRACK_OUT)] ? $::env(TRACK_OUT) : "$results/track_budget"}]
if {![file exists $results/$stage.odb]} {
    error "track budget: no stage $stage in $results"
}
open_stage $stage
file mkdir $output

# the stage must hold a global route
# Its own guides are kept for the count of nets through each region, before the routes below
# replace them.
set routed 0
set channel [open $output/guides.tsv w]
puts $channel [join {net layer x0 y0 x1 y1} \t]
foreach net [$::block getNets] {
    set guides [$net getGuides]
    if {![llength $guides]} {
        continue
    }
    incr routed
    foreach guide $guides {
        set box [$guide getBox]
        puts $channel [join [list [$net getName] [[$guide getLayer] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]] \t]
    }
}
close $channel
if {$routed == 0} {
    error "track budget: stage $stage holds no global route"
}

# band geometry from the macros
foreach inst [macros] {
    dict set band [lindex [split [$inst getName] .] 0] [$inst getBBox]
}
foreach name {u_pmem u_xmem0 u_xmem1 u_ymem0 u_ymem1} {
    if {![dict exists $band $name]} {
        error "track budget: macro $name not found"
    }
}
set pmem [dict get $band u_pmem]
set xmem0 [dict get $band u_xmem0]
set xmem1 [dict get $band u_xmem1]
set ymem0 [dict get $band u_ymem0]
set ymem1 [dict get $band u_ymem1]
set upper_bottom [expr {min([$xmem0 yMin], [$xmem1 yMin], [$ymem1 yMin])}]
set band_top [expr {max([$xmem0 yMax], [$xmem1 yMax], [$ymem1 yMax])}]
set die [$::block getDieArea]
set core [$::block getCoreArea]

# the path metric file's central 90 %
# The cells nearest the median of their centres are kept, because its registers also sit in small
# groups far off the main block, which a box of per-axis percentiles would take in.
set centres {}
foreach inst [$::block getInsts] {
    if {[string match u_pmf.* [$inst getName]]} {
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set count [llength $centres]
if {$count < 20} {
    error "track budget: $count cells of u_pmf.* found"
}
set middle_x [lindex [lsort -integer [lmap centre $centres {lindex $centre 0}]] [expr {$count / 2}]]
set middle_y [lindex [lsort -integer [lmap centre $centres {lindex $centre 1}]] [expr {$count / 2}]]
set nearest [lsort -real -index 2 [lmap centre $centres {
    lassign $centre x y
    list $x $y [expr {hypot($x - $middle_x, $y - $middle_y)}]
}]]
set kept [lrange $nearest 0 [expr {int(ceil(0.9 * $count)) - 1}]]
set kept_x [lsort -integer [lmap centre $kept {lindex $centre 0}]]
set kept_y [lsort -integer [lmap centre $kept {lindex $centre 1}]]
set metric_file [list [lindex $kept_x 0] [lindex $kept_y 0] [lindex $kept_x end] [lindex $kept_y end]]
puts "track budget: $count cells of u_pmf.*, 90 % of them within\
    [lmap value $metric_file {format %.1f [ord::dbu_to_microns $value]}] um"

# regions, each a box in database units with its kind
# The channel is the space above u_pmem, which is lower than u_ymem0 where the X and Y banks are
# deeper. The mouth is taken as a square of the channel's height, centred on the east end of u_pmem.
# Above the band the hub is followed up for half its width, where its wires fan out east and west.
# The east strip is the die's margin beside both Y banks, where reads of u_ymem0 climb north.
set lower_top [$pmem yMax]
set channel_height [expr {$upper_bottom - $lower_top}]
set hub_width [expr {[$ymem1 xMin] - [$xmem1 xMax]}]
set pin_depth [ord::microns_to_dbu 60]
set regions [list \
    metric_file logic $metric_file \
    hub_above logic [list [$xmem1 xMax] $band_top [$ymem1 xMin] [expr {$band_top + $hub_width / 2}]] \
    hub_foot band [list [$xmem1 xMax] $upper_bottom [$ymem1 xMin] $band_top] \
    mouth band [list [expr {[$pmem xMax] - $channel_height / 2}] $lower_top \
        [expr {[$pmem xMax] + $channel_height / 2}] $upper_bottom] \
    gap band [list [$xmem0 xMax] [$xmem0 yMin] [$xmem1 xMin] [$xmem0 yMax]] \
    channel band [list [$pmem xMin] $lower_top [$pmem xMax] $upper_bottom] \
    y_channel band [list [$ymem0 xMin] [$ymem0 yMax] [$ymem0 xMax] [$ymem1 yMin]] \
    y_east_strip band [list [expr {max([$ymem0 xMax], [$ymem1 xMax])}] [expr {min([$ymem0 yMin], [$ymem1 yMin])}] \
        [$die xMax] [expr {max([$ymem0 yMax], [$ymem1 yMax])}]] \
    pin_field logic [list [$core xMin] [expr {[$die yMax] - $pin_depth}] [$core xMax] [$die yMax]]]
set channel [open $output/regions.tsv w]
foreach {name kind box} $regions {
    puts $channel [join [list $name $kind {*}[lmap value $box {ord::dbu_to_microns $value}]] \t]
}
puts $channel [join [list die - {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {ord::dbu_to_microns $value}]] \t]
foreach name [dict keys $band] {
    set box [dict get $band $name]
    puts $channel [join [list $name macro {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {ord::dbu_to_microns $value}]] \t]
}
close $channel

# gcell capacity and usage per layer
set layers {Metal2 Metal3 Metal4 Metal5}
proc read_grid {} {
    set grid [$::block getGCellGrid]
    if {$grid eq "NULL"} {
        error "track budget: no gcell grid after the global route"
    }
    set tech [[ord::get_db] getTech]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set cells {}
    foreach name $::layers {
        set layer [$tech findLayer $name]
        for {set y 0} {$y < $rows} {incr y} {
            for {set x 0} {$x < $columns} {incr x} {
                lappend cells [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
            }
        }
    }
    return $cells
}

proc route {label args} {
    with_output_to_variable text {global_route -allow_congestion {*}$args}
    if {![regexp {GRT-0014\] Routed nets: (\d+)} $text -> nets]} {
        error "track budget: no count of routed nets in the $label route"
    }
    if {![regexp {GRT-0018\] Total wirelength: (\d+) um} $text -> length]} {
        error "track budget: no wire length in the $label route"
    }
    set tracks 0
    set edges 0
    regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $text -> edges tracks
    set channel [open $::output/route_$label.log w]
    puts -nonewline $channel $text
    close $channel
    puts "track budget: $label route, $nets nets, $length um, overflow $tracks tracks on $edges gcell edges"
    list $nets [read_grid]
}

# The router stores each gcell's full track count as its capacity, and counts the tracks lost to
# obstructions and to the layer adjustments as usage. Routes with every net skipped give those
# losses alone, once with the flow's adjustments and once without.
proc adjust {metal2 metal3 upper} {
    set_global_routing_layer_adjustment Metal2 $metal2
    set_global_routing_layer_adjustment Metal3 $metal3
    set_global_routing_layer_adjustment Metal4-Metal5 $upper
}
set_routing_layers -signal Metal2-Metal5
adjust 0.1 0.2 0.05
lassign [route full -verbose] nets routed_grid
if {$nets == 0} {
    error "track budget: the global route routed no nets"
}
lassign [route blocked -verbose -skip_large_fanout_nets 0] nets blocked_grid
if {$nets != 0} {
    error "track budget: $nets nets routed where all were to be skipped"
}
adjust 0 0 0
lassign [route bare -verbose -skip_large_fanout_nets 0] nets bare_grid

set grid [$::block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set channel [open $output/gcells.tsv w]
puts $channel [join {layer x0 y0 x1 y1 capacity usage blocked_capacity blocked bare_blocked} \t]
set edges_x [lmap value [concat [$grid getGridX] [$die xMax]] {ord::dbu_to_microns $value}]
set edges_y [lmap value [concat [$grid getGridY] [$die yMax]] {ord::dbu_to_microns $value}]
set index 0
foreach name $layers {
    for {set y 0} {$y < $rows} {incr y} {
        for {set x 0} {$x < $columns} {incr x} {
            lassign [lrange $routed_grid $index [expr {$index + 1}]] capacity usage
            lassign [lrange $blocked_grid $index [expr {$index + 1}]] blocked_capacity blocked
            set bare [lindex $bare_grid [expr {$index + 1}]]
            puts $channel [join [list $name [lindex $edges_x $x] [lindex $edges_y $y] \
                [lindex $edges_x [expr {$x + 1}]] [lindex $edges_y [expr {$y + 1}]] \
                [expr {int($capacity)}] [expr {int($usage)}] [expr {int($blocked_capacity)}] [expr {int($blocked)}] [expr {int($bare)}]] \t]
            incr index 2
        }
    }
}
close $channel

# table and picture
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec $python [file join [file dirname [info script]] track_budget.py] \
        $output/gcells.tsv $output/regions.tsv $scale $output/track_budget_$stage.txt \
        $output/track_budget_$stage.png $output/guides.tsv >@ stdout 2>@ stderr}]} {
    error "track budget: the table could not be made"
}
