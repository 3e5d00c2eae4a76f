source [file join [file dirname [info script]] .. flow views.tcl]
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

proc um2 {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# cells and macros over the core, fill cells aside
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um2 $master]}]
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [um2 $master]}]
        incr spares
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [um2 $master]}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
set functional [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilisation: %d functional cells (%.0f um2), %d spare cells (%.0f um2) and %.0f um2 of macros over %.0f um2 of core: %.1f%%, %.1f%% without the spares" \
    $cells $cell_area $spares $spare_area $macro_area $core_area $utilisation $functional]

# The deeper memories start at 52% on release 1.0's die, and the tree and the repairs may add up to
# ten points.
if {$cells == 0 || $utilisation < 52.0 || $utilisation > 62.0} {
    puts "FAIL utilisation [format %.1f $utilisation]% lies outside 52% to 62%"
    exit 1
}
puts "utilisation passed"
