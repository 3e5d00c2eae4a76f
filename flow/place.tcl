set step $::env(PLACE_STEP)
set start [dict get {global 4_pdn repair 6_stitch} $step]
source [file dirname [info script]]/setup.tcl

# routing resources
# Metal2 and Metal3 take most of the pin access, so global routing leaves room on them for the
# detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

if {$step eq "global"} {
    # scan_en gets its own tree once the chains are stitched
    set_dont_touch [get_nets scan_en]
    global_placement -timing_driven -density 0.6
    save_stage 5_global
} else {
    # repair and legalise
    estimate_parasitics -placement
    repair_design
    global_connect
    detailed_placement
    check_placement
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
    save_stage 7_place
    write_verilog $results/7_place.v
}
