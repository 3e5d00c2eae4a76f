source [file join [file dirname [info script]] timing_setup.tcl]
set mode $::env(SIGNOFF_MODE)
set out $::env(REPORT_DIR)/paths_${mode}_$corner

# groups that must report a path on each side
# The crossings and the reset inputs are bounded by set_max_delay alone, so the group path delay has
# no hold check, and the reset recovery checks leave the group asynchronous in shift mode, where the
# synchronizers are bypassed.
set expected [dict get {
    func {setup {clk hclk acs_loop asynchronous {path delay}} hold {clk hclk acs_loop asynchronous}}
    shift {setup {clk hclk acs_loop {path delay}} hold {clk hclk acs_loop}}
} $mode]

proc instance_of {pin} {
    if {[regexp {^(.*)/[^/]+$} $pin -> instance]} {
        return $instance
    }
    return $pin
}

# one path of the timer's full report, cut to its main figures
proc excerpt {text} {
    foreach {key pattern} {start {^Startpoint: (\S+)} end {^Endpoint: (\S+)} group {^Path Group: (.+)$}} {
        if {![regexp -line $pattern $text -> value]} {
            error "no $key in the path"
        }
        dict set path $key [string trim $value]
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack state]} {
        error "no slack in the path"
    }
    dict set path slack $slack
    dict set path state $state

    # points: delay, time and description
    set section launch
    set points {launch {} capture {}}
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} {
            set section capture
            continue
        }
        if {[regexp {data required time} $line]} {
            break
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v ]?\s*(.+?)\s*$} $line -> delay time description]} {
            dict lappend points $section [list $delay $time $description]
        }
    }

    # launch clock and data path
    set start [dict get $path start]
    set previous ""
    set launch_clock ""
    set data {}
    foreach point [dict get $points launch] {
        lassign $point delay time description
        if {$launch_clock eq "" && [string first $start/ $description] == 0} {
            set launch_clock $time
            set previous $start
            continue
        }
        if {$launch_clock eq "" && $description eq "input external delay"} {
            set launch_clock [expr {$time - $delay}]
        }
        if {$launch_clock ne ""} {
            lappend data $point
        }
    }
    dict set path launch_clock $launch_clock

    # largest cell and net delays: a point on the same instance as the one before it ends a cell arc
    set cell {0 none}
    set net {0 none}
    set arrival ""
    foreach point $data {
        lassign $point delay time description
        set arrival $time
        if {![regexp {^(\S+) \(} $description -> pin]} {
            continue
        }
        set instance [instance_of $pin]
        set kind [expr {$instance eq $previous || [string match "* (in)" $description] ? "cell" : "net"}]
        if {$delay > [lindex [set $kind] 0]} {
            set $kind [list $delay $description]
        }
        set previous $instance
    }
    dict set path cell $cell
    dict set path net $net
    dict set path arrival $arrival

    # capture clock, counted from its edge
    set capture_clock ""
    set edge ""
    set end [dict get $path end]
    set checks {}
    foreach point [dict get $points capture] {
        lassign $point delay time description
        if {$edge eq "" && [regexp {^clock \S+ \((rise|fall) edge\)} $description]} {
            set edge $time
        }
        if {$capture_clock eq "" && $edge ne "" && [string first $end/ $description] == 0} {
            set capture_clock [expr {$time - $edge}]
        }
        if {[regexp {^(clock uncertainty|clock reconvergence pessimism|library \S+ time|max_delay|min_delay|output external delay)$} $description]} {
            lappend checks [format "%s %+.3f" $description $delay]
        }
    }
    dict set path capture_clock $capture_clock
    dict set path checks $checks
    return $path
}

proc show {value} {
    expr {$value eq "" ? "none" : [format "%.3f ns" $value]}
}

set failures {}
set summary [open $out.txt w]
set full [open $out.rpt w]
puts $summary "worst paths by group, mode $mode, corner $corner"
set groups [sta::path_group_names]
foreach {side delay} {setup max hold min} {
    foreach group $groups {
        with_output_to_variable text [list report_checks -path_delay $delay -path_group [list $group] \
            -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin} -digits 3]
        # the timer can add other groups' paths to the report, so only the group's own is taken
        set found ""
        foreach path [lrange [split [string map [list "Startpoint:" \x01Startpoint:] $text] \x01] 1 end] {
            if {[regexp -line "^Path Group: [string map {. \\.} $group]\$" $path]} {
                set found $path
                break
            }
        }
        if {$found eq ""} {
            if {$group in [dict get $expected $side]} {
                lappend failures "no $side path in group $group"
            }
            puts $summary "$side $group: no path"
            continue
        }
        puts $full $found
        if {[catch {excerpt $found} path]} {
            lappend failures "$side path in group $group not read: $path"
            continue
        }
        set lines [list \
            [format "%s %s: slack %+.3f ns (%s)" $side $group [dict get $path slack] [dict get $path state]] \
            [format "  from %s, clock at %s" [dict get $path start] [show [dict get $path launch_clock]]] \
            [format "  to %s, clock at %s after its edge" [dict get $path end] [show [dict get $path capture_clock]]] \
            [format "  data arrives at %s; largest cell %.3f ns at %s; largest net %.3f ns into %s" \
                [show [dict get $path arrival]] {*}[dict get $path cell] {*}[dict get $path net]] \
            "  [join [dict get $path checks] {, }]"]
        puts $summary [join $lines \n]
        puts [join $lines \n]
    }
}
close $full

foreach group [lsort -unique [concat {*}[dict values $expected]]] {
    if {$group ni $groups} {
        lappend failures "the timer has no group $group"
    }
}
foreach failure $failures {
    puts "FAIL $failure"
    puts $summary "FAIL $failure"
}
close $summary
if {[llength $failures]} {
    exit 1
}
puts "paths of every group reported for $mode at $corner: $out.txt"
