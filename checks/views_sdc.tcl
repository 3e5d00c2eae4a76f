source [file join [file dirname [info script]] .. flow views.tcl]
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set failures {}

# Every message of the session is kept, so that a warning fails the check as an error does.
proc step {label command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            lappend ::failures "$label: $line"
        }
    }
    if {$failed} {
        lappend ::failures "$label: $message"
    }
}

# the libraries of the corner, the routed netlist and its parasitics
set corner_files [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
} $corner]
set inputs [list [view lib [lindex $corner_files 0] sg13g2_stdcell]]
foreach sram $srams {
    lappend inputs $kit/sg13g2_sram/lib/$sram[lindex $corner_files 1]
}
lappend inputs $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $sdc
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL missing $file"
        exit 1
    }
}

# The file must stand alone: no other file and no environment.
set channel [open $sdc]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*(source|read_sdc|include)\s} $line] || [string match *env(* $line]} {
        lappend failures "$sdc line $number reaches outside the file: $line"
    }
}
close $channel

set revision unknown
set channel [open [lindex $inputs 0]]
regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} [read $channel 20000] -> revision
close $channel
if {$revision eq "unknown"} {
    lappend failures "no revision in [lindex $inputs 0]"
}

foreach file [lrange $inputs 0 end-3] {
    step liberty [list read_liberty $file]
}
step netlist [list read_verilog $::env(VIEW_NETLIST)]
step netlist {link_design meizhou_dsp}
step parasitics [list read_spef $::env(VIEW_SPEF)]
step constraints [list read_sdc $sdc]
step check_setup {check_setup -verbose}

set clocks [llength [all_clocks]]
set inputs [llength [all_inputs]]
if {!$clocks} {
    lappend failures "no clock defined"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < $::env(CHECK_MIN_SETUP)} {
    lappend failures [format "worst setup %.3f ns is under %.3f ns" $setup $::env(CHECK_MIN_SETUP)]
}
if {$hold < 0.0} {
    lappend failures [format "worst hold %.3f ns" $hold]
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts [format "views sdc %s at %s, cell Liberty %s: %d clocks, %d inputs, read clean, check_setup clean, worst setup %.3f ns, hold %.3f ns" \
    [file tail $sdc] $corner $revision $clocks $inputs $setup $hold]
