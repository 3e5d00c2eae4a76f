set step $::env(PLACE_STEP)
set start [dict get {global 4_pdn repair 6_spares} $step]
source [file dirname [info script]]/setup.tcl

# routing resources
# The placer's routability estimate routes with the route stage's adjustments, so that it inflates
# cells where the global route will overflow and not wherever pin access is kept back.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05

if {$step eq "global"} {
    # scan_en gets its own tree once the chains are stitched
    set_dont_touch [get_nets scan_en]

    # memory band
    set halo [ord::microns_to_dbu 10.0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set band [lindex [split [$inst getName] .] 0] [$inst getBBox]
        }
    }
    set pmem [dict get $band u_pmem]
    set xmem1 [dict get $band u_xmem1]
    set ymem0 [dict get $band u_ymem0]

    # wrapper guides
    # Only u_pmem and u_ymem0 face the channel. The program memory's read registers are kept above
    # the hub, so that its read data leaves the channel through the east mouth rather than the 40 um
    # X gap. The core's copies of the host address and write data stand at the foot of the hub, from
    # the channel's east end to 60 um above the upper row's lower edge: they reach the two channel
    # memories through the mouth and the upper row's north pins up the hub. Kept below the upper row,
    # along the channel east of u_pmem, their nets to the north pins climbed past the east corner of
    # u_xmem1, where half of each gcell lies over the macro, and overflowed there by 3 tracks on the
    # outline of the freeze (run 012).
    set hub_left [expr {[$xmem1 xMax] + $halo}]
    set hub_right [expr {[$ymem0 xMin] - $halo}]
    set guides [list \
        program_read {u_pmem.*} [list $hub_left [expr {[$xmem1 yMax] + $halo}] $hub_right [expr {[$xmem1 yMax] + $halo + [ord::microns_to_dbu 140.0]}]] \
        host_write {u_hif.u_core.wdata_c* u_hif.u_core.low_half* u_hif.u_core.addr_c* u_hif.u_core.we_c*} \
            [list $hub_left [expr {[$pmem yMax] + $halo}] $hub_right [expr {[$xmem1 yMin] + [ord::microns_to_dbu 60.0]}]]]
    foreach {name patterns box} $guides {
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region {*}$box
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        if {!$members} {
            error "placement: guide $name holds no cell"
        }
        puts "placement: guide $name holds $members cells"
    }

    # The taller band leaves the logic 763.38 um of height, so its horizontal layers carry 1.19 times
    # release 4.0's use, and the metric file's peaks pass 85 % (run 039). The placer inflates the cells
    # of overflowing gcells, and the rest of the logic packs denser to pay for it.
    global_placement -timing_driven -routability_driven -density 0.68

    # The band's fill limits bind the global placement alone. The legaliser takes a partial
    # blockage as a full one, and it could then place no cell of the host write guide in the hub.
    set limits 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} {
            odb::dbBlockage_destroy $blockage
            incr limits
        }
    }
    puts "placement: $limits band fill limits taken out after global placement"
    save_stage 5_global
} else {
    # net names that an instance also has
    # The scan_en tree gives its buffers and nets the same names, which a Verilog netlist cannot hold.
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    puts "placement: $renamed nets renamed apart from their instances"

    # port buffers
    # Every switching port gets a buffer of its own. The test controls stand under case analysis,
    # which buffer_ports passes over, so they get theirs by hand.
    keep_port_buffers
    buffer_ports -inputs -outputs
    # Each stands at its pin on the west edge, where the legaliser takes it, since the insertion
    # otherwise puts it towards its loads, up to 126 um in (design review, R9-13). It is kept from
    # repair and, once legalised, fixed, since power recovery and the moves off sagging rails after
    # global routing took it 260 um in (run 032).
    set core [$block getCoreArea]
    set test_port_buffers {}
    foreach port {scan_en test_mode} {
        set bterm [$block findBTerm $port]
        set buffer [sta::sta_to_db_inst [insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_4 \
            -buffer_name ${port}_port -net_name ${port}_port]]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        lappend test_port_buffers $buffer
    }

    # repair and legalise
    estimate_parasitics -placement
    repair_design
    global_connect
    detailed_placement
    check_placement
    foreach buffer $test_port_buffers {
        $buffer setPlacementStatus FIRM
    }
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
    save_stage 7_place
    write_verilog $results/7_place.v
}
