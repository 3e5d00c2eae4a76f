#!/usr/bin/env tclsh
if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: pin_order.tcl LAYOUT.def ?REFERENCE.lef?"
    exit 2
}
set channel [open [lindex $argv 0]]
set text [read $channel]
close $channel

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# the neighbours' order, west to east
set north [concat hclk hrst_n host_req host_we [bus host_addr 11] [bus host_wdata 32] host_ack \
    [bus host_rdata 32] clk rst_n s_axis_tvalid s_axis_tready s_axis_tlast [bus s_axis_tdata 32] \
    m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tdata 32]]
set west [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]

# die and pins
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_left die_bottom die_right die_top]} {
    puts "FAIL no DIEAREA"
    exit 1
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    puts "FAIL no PINS section"
    exit 1
}
set places {}
foreach record [lrange [split [string map {"\n    - " "\x01"} $pins] \x01] 1 end] {
    set record [string map {\n " "} $record]
    if {[string match "* + SPECIAL *" $record]} {
        continue
    }
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} \
            $record -> name layer x0 y0 x1 y1 x y orientation]} {
        puts "FAIL pin record not understood: [string range $record 0 80]"
        exit 1
    }
    if {$orientation ni {N S FN FS}} {
        puts "FAIL pin $name has orientation $orientation"
        exit 1
    }
    set gaps [dict create \
        north [expr {$die_top - ($y + max($y0, $y1))}] \
        south [expr {$y + min($y0, $y1) - $die_bottom}] \
        west [expr {$x + min($x0, $x1) - $die_left}] \
        east [expr {$die_right - ($x + max($x0, $x1))}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict set places $name [list $side $x $layer [expr {$x + ($x0 + $x1) / 2.0}] [expr {$y + ($y0 + $y1) / 2.0}]]
}
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    puts "FAIL no UNITS in the layout"
    exit 1
}

# sides and order
set failures 0
set previous ""
foreach name $north {
    if {![dict exists $places $name]} {
        puts "FAIL $name is missing"
        incr failures
        continue
    }
    lassign [dict get $places $name] side x layer
    if {$side ne "north"} {
        puts "FAIL $name is on the $side edge"
        incr failures
        continue
    }
    if {$previous ne "" && $x <= [lindex [dict get $places $previous] 1]} {
        puts "FAIL $name lies west of $previous"
        incr failures
    }
    set previous $name
}
foreach name $west {
    if {![dict exists $places $name]} {
        puts "FAIL $name is missing"
        incr failures
    } elseif {[lindex [dict get $places $name] 0] ne "west"} {
        puts "FAIL $name is on the [lindex [dict get $places $name] 0] edge"
        incr failures
    }
}
dict for {name place} $places {
    if {$name ni $north && $name ni $west} {
        puts "FAIL $name is not a port of the block"
        incr failures
    } elseif {[lindex $place 0] eq "north" && $name ni $north} {
        puts "FAIL $name is on the north edge"
        incr failures
    }
}

# west pins beside the deeper band
# The band's top and its 10 um keep-out reach 484.02 um. The three pins that stood there lie above
# it, in their order and below scan_out[1], with their centres on the Metal3 tracks, which start
# 11.55 um above the die's lower edge at a pitch of 0.42 um.
set moved [list "scan_in\[0\]" "scan_out\[0\]" "scan_in\[1\]"]
set previous ""
set floor_um 484.02
foreach name [concat $moved [list "scan_out\[1\]"]] {
    if {![dict exists $places $name] || [lindex [dict get $places $name] 0] ne "west"} {
        continue
    }
    set y [expr {[lindex [dict get $places $name] 4] / double($units)}]
    if {$name in $moved} {
        if {$y <= $floor_um} {
            puts [format "FAIL %s lies at y = %.3f um, beside the band's keep-out up to %.2f um" $name $y $floor_um]
            incr failures
        }
        set tracks [expr {($y - 11.55) / 0.42}]
        if {abs($tracks - round($tracks)) > 0.005} {
            puts [format "FAIL %s lies at y = %.3f um, off the Metal3 tracks" $name $y]
            incr failures
        }
    }
    if {$previous ne "" && $y <= $previous_y} {
        puts "FAIL $name lies below $previous"
        incr failures
    }
    set previous $name
    set previous_y $y
}

# north and west pins where the reference abstract has them
# The abstract's pin rectangles are in microns from the die's lower left corner. Each north pin's
# centre must lie at the x and each west pin's but the three above at the y where the reference has
# it, to 5 nm.
set held ""
if {[llength $argv] == 2} {
    set channel [open [lindex $argv 1]]
    set reference [read $channel]
    close $channel
    set reference_x [dict create]
    set reference_y [dict create]
    set name ""
    foreach line [split $reference \n] {
        if {[regexp {^  PIN (\S+)} $line -> name]} {
            continue
        }
        if {$name ne "" && [regexp {^ +RECT +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) ;} $line -> x0 y0 x1 y1]} {
            dict set reference_x $name [expr {($x0 + $x1) / 2.0}]
            dict set reference_y $name [expr {($y0 + $y1) / 2.0}]
            set name ""
        }
    }
    set compared 0
    foreach name $north {
        if {![dict exists $places $name]} {
            continue
        }
        if {![dict exists $reference_x $name]} {
            puts "FAIL $name has no pin shape in the reference abstract"
            incr failures
            continue
        }
        set x [expr {[lindex [dict get $places $name] 3] / double($units)}]
        set was [dict get $reference_x $name]
        if {abs($x - $was) > 0.005} {
            puts [format "FAIL %s lies at x = %.3f um, the reference at %.3f um" $name $x $was]
            incr failures
        }
        incr compared
    }
    set held_west 0
    foreach name $west {
        if {$name in $moved || ![dict exists $places $name]} {
            continue
        }
        if {![dict exists $reference_y $name]} {
            puts "FAIL $name has no pin shape in the reference abstract"
            incr failures
            continue
        }
        set y [expr {[lindex [dict get $places $name] 4] / double($units)}]
        set was [dict get $reference_y $name]
        if {abs($y - $was) > 0.005} {
            puts [format "FAIL %s lies at y = %.3f um, the reference at %.3f um" $name $y $was]
            incr failures
        }
        incr held_west
    }
    set held ", $compared at the reference's x positions, $held_west west pins at its y positions"
}

if {$failures} {
    exit 1
}
puts "pin order: [llength $north] north pins in order$held, [llength $west] west pins, [join $moved {, }] above the band in order"
