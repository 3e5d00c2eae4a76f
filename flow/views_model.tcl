source [file dirname [info script]]/views_corners.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)

# one corner a session
# With several corners loaded, a written model takes the slow corner's clock-to-output at the fast
# corner too, which would hide hold misses at the chip's top.
foreach file [dict get $corner_libs $corner] {
    read_liberty $file
}
read_db $results/final.odb
set block [ord::get_db_block]

# The model's SDC is the functional mode's hand-off SDC without set_driving_cell, so that no arc
# carries the port driver's delay.
read_sdc $::env(MODEL_SDC)
source $platform/setRC.tcl
read_spef $results/final_$corner.spef

set library $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner $library
if {$corner eq "slow"} {
    # The abstract blocks every layer that the block uses over the whole die, so that the chip routes
    # over it on TopMetal2 alone and no wire of the chip runs beside the block's own.
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# inputs bounded from the pin
# The resets reach their synchronizers under set_max_delay -ignore_clock_latency, which the model
# writer leaves out, so their setup arcs come out short by the clock latency at the synchronizer.
# That latency is measured at each clock slew of the arc's table and added back to the row.
set channel [open $::env(MODEL_SDC)]
set constraints [read $channel]
close $channel
if {[regexp -all {set_max_delay} $constraints] != [regexp -all {set_max_delay -ignore_clock_latency} $constraints]} {
    error "views_model: every set_max_delay must have -ignore_clock_latency"
}

proc ns {seconds} {
    sta::time_sta_ui $seconds
}

# {clock {bound check}}: the worst setup from the pin with and without the latency of bounded paths
proc input_setup {port edge} {
    set found {}
    foreach end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        if {[[$end pin] is_top_level_port] || [$end target_clk] eq "NULL"} continue
        set clock [get_name [$end target_clk]]
        set start [ns [[lindex [get_property $end points] 0] arrival]]
        set latency [ns [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
        set check [expr {[ns [$end data_arrival_time]] - $start + [ns [$end margin]] - $latency}]
        set bound [expr {[$end is_path_delay] ? $check + $latency : $check}]
        if {[dict exists $found $clock]} {
            lassign [dict get $found $clock] worst_bound worst_check
            set bound [expr {max($bound, $worst_bound)}]
            set check [expr {max($check, $worst_check)}]
        }
        dict set found $clock [list $bound $check]
    }
    return $found
}

# {line {pin related type group template}} for every table group in the model
proc table_groups {lines} {
    set found {}
    set pin ""
    set related ""
    set type ""
    set number 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> group template]} {
            dict set found $number [list $pin $related $type $group $template]
        }
        incr number
    }
    return $found
}

set channel [open $library]
set lines [split [read $channel] \n]
close $channel
set groups [table_groups $lines]

set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
}
set bounded {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in [dict values $clock_ports]} continue
    foreach edge {rise fall} {
        dict for {clock figures} [input_setup $port $edge] {
            if {[lindex $figures 0] > [lindex $figures 1]} {
                dict lappend bounded $clock [list $name $edge]
            }
        }
    }
}

# the table's clock slews, from its template
proc slews {lines template} {
    set start [lsearch -regexp $lines "lu_table_template\\($template\\)"]
    if {$start < 0 || ![regexp {variable_1\s*:\s*related_pin_transition} [lindex $lines $start+1]] ||
            ![regexp {index_1\("([^"]+)"\)} [lsearch -inline -regexp [lrange $lines $start end] index_1] -> values]} {
        error "views_model: template $template has no clock slews first"
    }
    return [split $values ,]
}

set corrections {}
dict for {clock arcs} $bounded {
    set clock_port [get_ports [dict get $clock_ports $clock]]
    foreach {number group} $groups {
        lassign $group pin related type kind template
        set edge [string map {_constraint ""} $kind]
        if {$related ne $clock || $type ne "setup_rising" || [list $pin $edge] ni $arcs} continue
        set added {}
        foreach slew [slews $lines $template] {
            set_input_transition $slew $clock_port
            lassign [dict get [input_setup [get_ports $pin] $edge] $clock] bound check
            lappend added [expr {$bound - $check}]
        }
        set_input_transition 0 $clock_port
        dict set corrections $number $added
        puts [format "views_model: %s %s to %s setup, %.4f ns of latency added at zero slew" $pin $edge $clock [lindex $added 0]]
    }
}

# Rows of a table follow its group's first line, one quoted list a line.
set written {}
set added {}
set row 0
set number -1
foreach line $lines {
    incr number
    if {[dict exists $corrections $number]} {
        set added [dict get $corrections $number]
        set row 0
    } elseif {[llength $added] && [regexp {^(\s*(?:values\()?")([^"]+)(".*)$} $line -> head values tail]} {
        set shift [lindex $added $row]
        set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
        incr row
        if {[string match *)* $tail]} {
            set added {}
        }
    }
    lappend written $line
}

# The writer's own comments give way to lines that name the targets.
set channel [open $library w]
puts $channel "/* written by make views (flow/views_model.tcl) from the routed layout, $corner corner */"
puts $channel "/* make release-views copies it into views/ */"
puts -nonewline $channel [join [lmap line $written {expr {[regexp {^\s*/\*.*\*/\s*$} $line] ? [continue] : $line}}] \n]
close $channel
if {$corner eq "slow"} {
    set channel [open $views/$top.lef]
    set text [read $channel]
    close $channel
    set channel [open $views/$top.lef w]
    puts $channel "# written by make views (flow/views_model.tcl) from the routed layout"
    puts $channel "# make release-views copies it into views/"
    puts -nonewline $channel [regsub {^#[^\n]*\n} $text {}]
    close $channel
}
