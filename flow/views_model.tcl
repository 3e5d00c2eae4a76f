set ::clock_tree_built 1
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

# The model's SDC is the functional mode without set_driving_cell, so that no arc carries the port
# driver's delay.
source $::env(MODEL_SDC)
source $platform/setRC.tcl
read_spef $results/final_$corner.spef

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/$top.lef
}
