set ::clock_tree_built 1
source [file dirname [info script]]/views_corners.tcl
set mode $::env(SIGNOFF_MODE)
set output $::env(VIEW_SDC)

# both corners, so that each reference pin lies near the mean clock arrival at either
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_db $results/final.odb
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $results/final_$corner.spef
}

source $::env(SDC)
write_sdc -no_timestamp -digits 6 $output

# The written driving cells name the slow library, which a session at the fast corner lacks, so
# the cell is left to be found by name. The writer's own comments give way to lines that name
# the targets.
set channel [open $output]
set lines [lmap line [split [string trimright [read $channel]] \n] {
    if {[string match #* $line]} continue
    regsub { -library \S+} $line {}
}]
close $channel
set channel [open $output w]
puts $channel "# written by make views (flow/views_sdc.tcl) from the routed layout, mode $mode"
puts $channel "# make release-views copies it into views/"
puts $channel [join $lines \n]
close $channel
