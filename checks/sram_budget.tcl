set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow views_corners.tcl]

foreach name {BUDGET_LAYOUT BUDGET_CORNER BUDGET_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "sram budget: $name is not set"
    }
}
set layout $::env(BUDGET_LAYOUT)
set corner $::env(BUDGET_CORNER)
set table $::env(BUDGET_TABLE)
file delete $table
set banks [expr {[info exists ::env(BUDGET_BANKS)] ? $::env(BUDGET_BANKS) : "u_xmem0 u_xmem1 u_ymem0 u_ymem1 u_pmem"}]
set band [expr {[info exists ::env(BUDGET_BAND)] && $::env(BUDGET_BAND) ne "" ? $::env(BUDGET_BAND) : "$layout/final.def"}]
set memory [expr {[info exists ::env(BUDGET_MEMORY)] ? $::env(BUDGET_MEMORY) : ""}]
set slack_limit [expr {[info exists ::env(BUDGET_SLACK)] ? $::env(BUDGET_SLACK) : 2.5}]
if {![dict exists $corner_libs $corner]} {
    error "sram budget: no corner $corner"
}
set spef $layout/final_$corner.spef
foreach file [list $layout/final.def $spef $band] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "sram budget: missing $file"
    }
}

# liberty of the data banks
# The derivative's deeper macro is timed on release 4.0's banks through a copy of its Liberty under
# the placed macro's name. Its ninth address bit then has no pin in the layout and stays open.
set bank_cell RM_IHPSG13_1P_256x32_c2_bm_bist
set libs [dict get $corner_libs $corner]
if {$memory ne "" && $memory ne $bank_cell} {
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    set source [view lib ${memory}_$suffix.lib sg13g2_sram]
    if {![file isfile $source]} {
        error "sram budget: missing $source"
    }
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {[regsub -all $memory $text $bank_cell text] < 2} {
        error "sram budget: $source does not name $memory"
    }
    file mkdir $results/liberty
    set copy $results/liberty/${memory}_as_256x32_$suffix.lib
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    set index [lsearch -glob $libs */${bank_cell}_*]
    if {$index < 0} {
        error "sram budget: no $bank_cell view at corner $corner"
    }
    set libs [lreplace $libs $index $index $copy]
}

define_corners $corner
set liberty_of {}
foreach file $libs {
    read_liberty $file
    if {[string match */sg13g2_stdcell_* $file]} {
        continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {-> name} [regexp -all -inline {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text] {
        dict set liberty_of $name $file
    }
}
foreach lef $lefs {
    read_lef $lef
}
read_def $layout/final.def
uplevel #0 [list source $::env(SDC)]
read_spef $spef

# clock arrival of a pin, midway between early and late unless the late one is asked for
proc arrival {pin {kind middle}} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "sram budget: no rising clk arrival at [get_full_name $pin]"
    }
    expr {$kind eq "late" ? $late : ($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc instance_pin {instance name} {
    set pin [get_pins -quiet $instance/$name]
    if {![llength $pin]} {
        error "sram budget: no pin $instance/$name"
    }
    return $pin
}

proc registers {bank group} {
    set cells [get_cells -quiet $bank.$group\[*]
    if {![llength $cells]} {
        error "sram budget: no registers $bank.$group"
    }
    return $cells
}

# clock arrival at the instance of a path's start or end, or - at a port
# A clock gate's latch launches the fetch unit's tag enable, and its arrival is that of its CLK pin.
proc clock_of {pin} {
    if {![string match */* $pin]} {
        return -
    }
    set instance [file dirname $pin]
    if {![dict exists $::clock_arrivals $instance]} {
        if {[dict exists $::clock_pins $instance]} {
            set clock_pin [dict get $::clock_pins $instance]
        } elseif {[llength [get_pins -quiet $instance/CLK]]} {
            set clock_pin [get_pins $instance/CLK]
        } else {
            set clock_pin [instance_pin $instance A_CLK]
        }
        dict set ::clock_arrivals $instance [format %.3f [arrival $clock_pin]]
    }
    dict get $::clock_arrivals $instance
}

# pulse width and period checks of a clock pin on its net, each as kind, required, actual, slack
# and the open and close edges of the ideal clock
proc clock_pin_checks {pin} {
    set name [get_full_name $pin]
    set net [get_full_name [get_nets -of_objects $pin]]
    with_output_to_variable text [list report_check_types -min_pulse_width -min_period -verbose \
        -net $net -max_count 1000 -digits 3]
    set checks {}
    foreach block [lrange [split [string map [list "Pin: " \x01] $text] \x01] 1 end] {
        if {[lindex [split $block \n] 0] ne $name} {
            continue
        }
        unset -nocomplain kind required actual slack
        set edges {}
        foreach line [split $block \n] {
            if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $line -> time]} {
                lappend edges $time
            }
            regexp {^\s*([0-9.]+)\s+required pulse width \((high|low)\)} $line -> required kind
            regexp {^\s*([0-9.]+)\s+actual pulse width} $line -> actual
            regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
        }
        if {[llength $edges] != 2 || ![info exists kind] || ![info exists actual] || ![info exists slack]} {
            error "sram budget: unparsed clock pin check at $name"
        }
        lassign $edges open close
        lappend checks [list $kind $required $actual $slack $open $close]
    }
    return $checks
}

proc centre {instance} {
    set box [$instance getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the macro edge that holds the read data pins, south or north, and the orientation
proc pin_edge {instance} {
    set box [$instance getBBox]
    set ys {}
    foreach iterm [$instance getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
            set pin [$iterm getBBox]
            lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        }
    }
    if {![llength $ys]} {
        error "sram budget: no A_DOUT pin shapes on [$instance getName]"
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    list [expr {[mean $ys] > $middle ? "north" : "south"}] [$instance getOrient]
}

# a geometry line in microns: macro box, orientation, and the mean and largest distance of each
# register group from the pin edge
proc geometry_row {source bank master box orient edge centres} {
    set um [expr {double([[ord::get_db_block] getDefUnits])}]
    lassign $box x0 y0 x1 y1
    set y [expr {[lindex $edge 0] eq "north" ? $y1 : $y0}]
    set row [list macro $::corner $source $bank $master [format %.2f [expr {$x0 / $um}]] \
        [format %.2f [expr {$y0 / $um}]] $orient [format %.2f [expr {($x1 - $x0) / $um}]] \
        [format %.2f [expr {($y1 - $y0) / $um}]] [lindex $edge 0]]
    foreach group {hold aux} {
        if {![dict exists $centres $group]} {
            error "sram budget: no $group registers of $bank in the $source layout"
        }
        set distances [lmap point [dict get $centres $group] {
            lassign $point px py
            expr {(max(0.0, $x0 - $px, $px - $x1) + abs($py - $y)) / $um}
        }]
        lappend row [llength $distances] [format %.2f [mean $distances]] \
            [format %.2f [tcl::mathfunc::max {*}$distances]]
    }
    return $row
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}
set clock_arrivals {}

# one row per path, the worst to each endpoint with slack under the limit, at least the worst one
set delay_type [dict get {slow max fast min} $corner]
set rows {}
proc paths {bank class group args} {
    set ends [find_timing_paths {*}$args -path_delay $::delay_type -group_path_count 5000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "sram budget: no $::delay_type path for $bank $class"
    }
    set count 0
    foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        if {$count > 0 && $slack > $::slack_limit} {
            break
        }
        set path [$end path]
        set start [get_full_name [[$path start_path] pin]]
        set pins [lreverse [$path pins]]
        set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
        if {$index < 0} {
            error "sram budget: start $start is not on its own path"
        }
        set cells {}
        foreach pin [lrange $pins $index+1 end-1] {
            if {[get_property $pin direction] eq "output" && [string match */* [get_full_name $pin]]} {
                lappend cells [regsub {^sg13g2_} [[[$pin instance] cell] name] {}]
            }
        }
        set stop [get_full_name [$end pin]]
        lappend ::rows [list $::corner $::mode $::delay_type $bank $class $group [format %.3f $slack] \
            $start $stop [clock_of $start] [clock_of $stop] [expr {[llength $cells] ? [join $cells >] : "-"}]]
        incr count
    }
}

set clock_rows {}
set macro_rows {}
proc clock_row {bank item times} {
    lappend ::clock_rows [list $::corner $bank $item [llength $times] [format %.3f [mean $times]] \
        [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f [tcl::mathfunc::max {*}$times]]]
}
foreach bank $banks {
    set macro $bank.u_sram
    if {![llength [get_cells -quiet $macro]]} {
        error "sram budget: no macro $macro"
    }
    set clock_pin [instance_pin $macro A_CLK]

    # The program memory's wrapper names its host read register h_rdata, the data banks' aux_q.
    set aux [expr {[llength [get_cells -quiet $bank.aux_q\[*]] ? "aux_q" : "h_rdata"}]
    set groups [list hold {hold0 hold1} aux $aux]

    # the write mask is tied high, so it carries no path
    foreach pin [get_pins $macro/A_BM*] {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1 || [[[$drivers instance] cell] name] ne "sg13g2_tiehi"} {
            error "sram budget: [get_full_name $pin] is not tied high"
        }
    }

    # paths of the wrapper's registers and of the macro's pins
    # The scan data pins keep their hold checks in the functional mode, and a later clock on the
    # holding registers costs the scan paths into them what it gives the read.
    foreach {group names} $groups {
        set cells [concat {*}[lmap name $names {registers $bank $name}]]
        set data_pins [concat {*}[lmap name $names {get_pins $bank.$name\[*/D}]]
        set scan_pins [concat {*}[lmap name $names {get_pins $bank.$name\[*/SCD}]]
        if {[llength $data_pins] != [llength $cells] || [llength $scan_pins] != [llength $cells]} {
            error "sram budget: $bank $group registers without their D and SCD pins"
        }
        paths $bank read $group -from $clock_pin -to $data_pins
        paths $bank scan_in $group -to $scan_pins
        paths $bank leave $group -from $cells
    }
    paths $bank address - -to [get_pins $macro/A_ADDR*]
    paths $bank enable - -to [get_pins "$macro/A_MEN $macro/A_WEN $macro/A_REN"]
    paths $bank data - -to [get_pins $macro/A_DIN*]

    # clock arrivals of the macro, each register group and the address and enable launchers
    clock_row $bank A_CLK [list [arrival $clock_pin]]
    clock_row $bank A_CLK_late [list [arrival $clock_pin late]]
    foreach {group names} $groups {
        clock_row $bank $group [lmap cell [concat {*}[lmap name $names {registers $bank $name}]] {
            arrival [dict get $clock_pins [get_full_name $cell]]
        }]
    }
    set launches [lmap row $rows {
        expr {[lindex $row 3] eq $bank && [lindex $row 4] in {address enable} ? $row : [continue]}
    }]
    clock_row $bank launch [lmap pin [lsort -unique [lmap row $launches {lindex $row 7}]] {clock_of $pin}]
    clock_row $bank launch_worst [list [clock_of [lindex [lsort -real -index 6 $launches] 0 7]]]

    # liberty and pulse width checks of the clock pin
    set cell [get_property [get_cells $macro] ref_name]
    if {![dict exists $liberty_of $cell]} {
        error "sram budget: no liberty read for $cell"
    }
    lappend macro_rows [list liberty $corner $bank $cell [dict get $liberty_of $cell]]
    foreach check [clock_pin_checks $clock_pin] {
        lappend macro_rows [concat pulse $corner $bank $check]
    }

    # geometry in this layout and in the band's
    set groups_of($bank) $groups
    set instance [sta::sta_to_db_inst [get_cells $macro]]
    set edge_of($bank) [pin_edge $instance]
    set centres {}
    foreach {group names} $groups {
        dict set centres $group [lmap cell [concat {*}[lmap name $names {registers $bank $name}]] {
            centre [sta::sta_to_db_inst $cell]
        }]
    }
    set box [$instance getBBox]
    lappend macro_rows [geometry_row layout $bank [[$instance getMaster] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$instance getOrient] $edge_of($bank) $centres]
}

# band geometry from the components of its DEF, the macros and their wrapper registers
set placed {}
set channel [open $band]
while {[gets $channel line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)} \
            $line -> name master x y orient]} {
        continue
    }
    set name [string map {\\ {}} $name]
    set bank [lindex [split $name .] 0]
    if {$bank in $banks} {
        dict lappend placed $bank [list $name $master $x $y $orient]
    }
}
close $channel
foreach bank $banks {
    if {![dict exists $placed $bank]} {
        error "sram budget: $band places no cell of $bank"
    }
    set macro {}
    set centres {}
    foreach item [dict get $placed $bank] {
        lassign $item name master x y orient
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL" || $cell eq ""} {
            error "sram budget: no LEF of $master"
        }
        set width [$cell getWidth]
        set height [$cell getHeight]
        if {$name eq "$bank.u_sram"} {
            set orient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90} $orient]
            set macro [list $master [list $x $y [expr {$x + $width}] [expr {$y + $height}]] $orient]
            continue
        }
        foreach {group names} $groups_of($bank) {
            if {[regexp "^$bank\\.([join $names |])\\\[" $name]} {
                dict lappend centres $group [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
            }
        }
    }
    if {![llength $macro]} {
        error "sram budget: $band places no $bank.u_sram"
    }
    lassign $macro master box orient
    if {$orient ne [lindex $edge_of($bank) 1]} {
        error "sram budget: $bank.u_sram is $orient in $band, not [lindex $edge_of($bank) 1]"
    }
    lappend macro_rows [geometry_row band $bank $master $box $orient \
        $edge_of($bank) $centres]
}

# mean clock arrival of the clk registers, from which the layout's clock plan counts
set register_mean [mean_clock_arrival clk $corner]
if {$register_mean <= 0.0} {
    error "sram budget: no clk register arrival"
}
lappend clock_rows [list $corner - registers - [format %.3f $register_mean] - -]

# the table
set channel [open $table w]
puts $channel [join {corner mode check bank class group slack start end start_clock end_clock logic} \t]
foreach row $rows {
    puts $channel [join $row \t]
}
foreach row $clock_rows {
    puts $channel [join [concat clock $row] \t]
}
puts $channel [join [list layout $corner $layout $band [format %.3f [get_property [get_clocks clk] period]]] \t]
foreach row $macro_rows {
    puts $channel [join $row \t]
}
close $channel
puts "sram budget: [llength $rows] paths and [llength $clock_rows] clock arrivals of $layout at $corner ($mode) in $table"
