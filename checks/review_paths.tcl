set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow views_corners.tcl]
open_stage final
read_spef -corner slow $::results/final_slow.spef
read_spef -corner fast $::results/final_fast.spef

# worst slack of the paths that the floorplan review named, setup at the slow corner and hold at the
# fast one
proc worst {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "review paths: no path for $args"
    }
    set path [lindex $paths 0]
    format "%+.3f ns %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
set decisions [get_pins -of_objects [get_cells u_pmf.dec_step*] -filter "direction == input && name == D"]
set groups [list \
    "into the decision step register" [list -to $decisions] \
    "from s_axis_tdata" [list -from [get_ports s_axis_tdata*]] \
    "from s_axis_tvalid, s_axis_tlast" [list -from [get_ports {s_axis_tvalid s_axis_tlast}]] \
    "from m_axis_tready" [list -from [get_ports m_axis_tready]] \
    "to m_axis_*" [list -to [get_ports m_axis_t*]] \
    "to s_axis_tready" [list -to [get_ports s_axis_tready]]]
foreach {name arguments} $groups {
    puts [format "review paths: %-34s setup %s" $name [worst max slow {*}$arguments]]
    puts [format "review paths: %-34s hold  %s" $name [worst min fast {*}$arguments]]
}
