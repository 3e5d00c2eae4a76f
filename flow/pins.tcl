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
# The pitch is 79 tracks of Metal3 (33.18 um), which puts the 18 pins between 371.91 um and
# 935.97 um, inside the shorter die. The pitch of the full outline (49.56 um) would put the top six
# above it.
set west {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west scan_en test_mode
set track 0.42
set low [expr {$core_bottom + $track * ceil(360.0 / $track)}]
set pitch [expr {79 * $track}]
set core_top [ord::dbu_to_microns [$core yMax]]
if {$low + 0.21 + ([llength $west] - 1) * $pitch > $core_top} {
    error "pins: the west pins reach above the core's top edge at $core_top um"
}
set slot 0
foreach port $west {
    set y [expr {$low + 0.21 + $slot * $pitch}]
    place_pin -pin_name $port -layer Metal3 -location [list 0 $y] -force_to_die_boundary
    incr slot
}

save_stage 3_pins
