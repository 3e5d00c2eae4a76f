set start netlist
source [file dirname [info script]]/setup.tcl

# area with scan flops
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        lappend macros $inst
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# the full outline
# The deeper banks drop into the chip floorplan of releases 1.0 to 4.0, so the core is release 1.0's
# 3,215 sites by 327 rows (1543.20 x 1236.06 um) inside a die of 1563.36 x 1258.74 um, whatever the
# netlist's area. The utilisation of the netlist at hand is reported.
set site_width 0.48
set row_height 3.78
set core_width [expr {3215 * $site_width}]
set core_height [expr {327 * $row_height}]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um, utilisation %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# die 10.08 um larger in x and 11.34 um in y on each side, with the core on the site and row grid
set margin_x 10.08
set margin_y 11.34
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset [expr {$margin_x + 0.24}] -y_offset [expr {$margin_y + 0.21}]
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0
set_routing_layers -signal Metal2-Metal5

# macros
set halo 10.0
set band_width [expr {456.6 + 2 * 416.64 + 2 * $halo}]
if {$core_width < $band_width} {
    error "floorplan: core width $core_width is below the SRAM band's $band_width"
}
# The upper row stands 80 um above the taller of the lower row, u_ymem0, so the Y channel keeps its
# height and the channel above u_pmem widens to 152.56 um. A change of core width is taken up by
# the hub between u_xmem1 and the Y banks, which stay flush with the east edge. Every macro is
# mirrored so that its pins face north: the lower row's into the channels, the upper row's toward
# the logic, which keeps their traffic out of the channel and the X gap.
set lower_height 0.0
foreach inst $macros {
    if {[lindex [split [$inst getName] .] 0] in {u_pmem u_ymem0}} {
        set lower_height [expr {max($lower_height, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
    }
}
set upper [expr {$lower_height + 80.0}]
set east [expr {$core_width - 416.64}]
set places [dict create \
    u_pmem  [list 0.0    0.0    MX] \
    u_xmem0 [list 0.0    $upper MX] \
    u_xmem1 [list 456.6  $upper MX] \
    u_ymem0 [list $east  0.0    MX] \
    u_ymem1 [list $east  $upper MX]]
foreach inst $macros {
    set name [$inst getName]
    set wrapper [lindex [split $name ./] 0]
    if {![dict exists $places $wrapper]} {
        error "floorplan: no place for macro $name"
    }
    lassign [dict get $places $wrapper] x y orientation
    place_macro -macro_name $name -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict unset places $wrapper
}
if {[dict size $places]} {
    error "floorplan: macros not found: [dict keys $places]"
}

# keep-out around the macros
# The row pieces left in the 40 um X gap are dropped, so that the gap carries no rails or grid vias
# and keeps every track for the traffic between the channel and the logic.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 30
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
}

# band fill
# The channel, the passage east of u_pmem, the hub's foot and the Y channel keep the cell area that
# they held in release 4.0, since the nets that cross the band's passages per track then stay as
# they were, while the passages grow in height by as much as those nets grow in length. The
# placer applies its target density inside a limit as well, so each limit is release 4.0's cell area
# at global route over the region's rows and the 0.68 target, rounded up (run 039).
set pmem [[$block findInst u_pmem.u_sram] getBBox]
set xmem0 [[$block findInst u_xmem0.u_sram] getBBox]
set xmem1 [[$block findInst u_xmem1.u_sram] getBBox]
set ymem0 [[$block findInst u_ymem0.u_sram] getBBox]
set ymem1 [[$block findInst u_ymem1.u_sram] getBBox]
set keep_out [ord::microns_to_dbu $halo]
set band_fill [list \
    channel 24 [list [$pmem xMin] [$pmem yMax] [$pmem xMax] [$xmem0 yMin]] \
    mouth 44 [list [$pmem xMax] [$pmem yMin] [$ymem0 xMin] [$xmem1 yMin]] \
    hub_foot 43 [list [$xmem1 xMax] [$xmem1 yMin] [$ymem1 xMin] [expr {[$xmem1 yMax] + $keep_out}]] \
    y_channel 13 [list [$ymem0 xMin] [$ymem0 yMax] [$ymem0 xMax] [$ymem1 yMin]]]
foreach {name density box} $band_fill {
    lassign $box left bottom right top
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setMaxDensity $density
    puts [format "floorplan: %s held at %d %% from (%.2f, %.2f) to (%.2f, %.2f)" $name $density \
        [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $right] [ord::dbu_to_microns $top]]
}

save_stage 1_floorplan
