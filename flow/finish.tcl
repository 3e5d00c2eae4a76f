set ::clock_tree_built 1
source [file dirname [info script]]/views_corners.tcl
open_stage 11_eco
set reports $results/report_final
file mkdir $reports

# plain fill cells
# Decap cells break the kit's Metal1 spacing rule, so the rows are filled with fill cells alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# layout checks
check_route_markers $reports/drc.rpt
set channel [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/antenna.rpt]
set wiring [wiring_faults]
puts "finish: $markers router markers, $antennas antenna violations, $wiring wiring faults"

# database, netlist and parasitics
save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/final.v
read_extracted final

# timing on the extracted layout
set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
        with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1]
        set worst {}
        foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)$} $text] {
            lappend worst $slack
        }
        set wns [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : "none"}]
        puts $summary "$side $corner wns $wns"
    }
    report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end > $reports/hold_$corner.rpt
}
with_output_to_variable text {report_tns -max -digits 4}
puts $summary [string trim $text]
with_output_to_variable text {report_tns -min -digits 4}
puts $summary [string trim $text]
puts $summary "router markers $markers"
puts $summary "antenna violations $antennas"
puts $summary "wiring faults $wiring"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
report_design_area > $reports/area.rpt
close $summary
