set start 2_scan
source [file dirname [info script]]/setup.tcl

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# north edge, west to east in the neighbours' order
set north [list \
    [list hclk hrst_n] \
    [concat host_req host_we [bus host_addr 11] [bus host_wdata 32] host_ack [bus host_rdata 32]] \
    [list clk rst_n] \
    [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus s_axis_tdata 32]] \
    [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tdata 32]]]

# Pins are spread evenly along the whole edge on Metal2 tracks, with four empty pitches between
# interfaces, to keep each interface above the unit that serves it.
set gap 4
set slots [expr {[llength [concat {*}$north]] + $gap * ([llength $north] - 1)}]
set track 0.48
set first [expr {$core_left + $track * ceil(20.0 / $track)}]
set pitch [expr {$track * floor(($die_width - 2 * $first) / ($slots - 1) / $track)}]
set slot 0
foreach group $north {
    foreach port $group {
        set x [expr {$first + 0.24 + $slot * $pitch}]
        place_pin -pin_name $port -layer Metal2 -location [list $x $die_height] -force_to_die_boundary
        incr slot
    }
    incr slot $gap
}

# west edge, south to north, above the SRAM band
# Release 1.0's places: from 371.91 um at a pitch that fills the edge to 40 um below its top, which
# is 49.56 um on the full outline.
set west {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west scan_en test_mode
set track 0.42
set low [expr {$core_bottom + $track * ceil(360.0 / $track)}]
set high [expr {$die_height - 40.0}]
set pitch [expr {$track * floor(($high - $low) / ([llength $west] - 1) / $track)}]
set west_y [dict create]
set slot 0
foreach port $west {
    dict set west_y $port [expr {$low + 0.21 + $slot * $pitch}]
    incr slot
}

# The deeper banks raise the band's top to 474.02 um, beside the first three places. Those pins move
# up in their order between the macros' keep-out and scan_out[1], at equal steps on the Metal3 grid,
# and the other 15 keep release 1.0's places for the chip's floorplan.
set keep_out_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set keep_out_top [expr {max($keep_out_top, [ord::dbu_to_microns [[$inst getBBox] yMax]] + 10.0)}]
    }
}
set moved [list "scan_in\[0\]" "scan_out\[0\]" "scan_in\[1\]"]
set ceiling [dict get $west_y "scan_out\[1\]"]
set step [expr {$track * floor(($ceiling - $keep_out_top) / ([llength $moved] + 1) / $track)}]
if {$step < 2 * $track} {
    error "pins: no room for [join $moved {, }] between the band's keep-out at $keep_out_top um and $ceiling um"
}
set slot [llength $moved]
foreach port $moved {
    dict set west_y $port [expr {$ceiling - $slot * $step}]
    incr slot -1
}
dict for {port y} $west_y {
    place_pin -pin_name $port -layer Metal3 -location [list 0 $y] -force_to_die_boundary
}

save_stage 3_pins
