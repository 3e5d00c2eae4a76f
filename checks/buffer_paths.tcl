set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow views_corners.tcl]
open_stage final
read_spef -corner slow $::results/final_slow.spef
read_spef -corner fast $::results/final_fast.spef

proc clock_name {clock} {
    expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
}

# the worst setup path at the slow corner through each listed buffer's output
set names [open $::env(BUFFER_LIST)]
set out [open $::env(BUFFER_PATHS) w]
puts $out "buffer\tslack\tclock\tstart\tend"
set count 0
foreach name [split [string trim [read $names]] "\n"] {
    set pins [get_pins -quiet [list $name/X $name/Y]]
    if {![llength $pins]} {
        error "buffer paths: no output pin on $name"
    }
    set paths [find_timing_paths -through $pins -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts $out "$name\tunconstrained\t-\t-\t-"
        continue
    }
    set path [lindex $paths 0]
    puts $out [format "%s\t%.3f\t%s\t%s\t%s" $name [get_property $path slack] \
        [clock_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr count
}
close $names
close $out
puts "buffer paths: $count buffers traced"
