lassign $argv file_list sdc_file out_dir threads defines
if {$threads eq ""} {
    set threads 8
}
set top meizhou_dsp
source [file join [file dirname [info script]] .. flow views.tcl]

set_thread_count $threads

# libraries, macros last
foreach lib $libs {
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}

# cells kept out of the mapping
# Scan flops stay free for the scan swap after the floorplan, and clock gates come only from
# their wrapper.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}

# sources
set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list_channel

# register policy
# Registers keep their names and polarity so that the equivalence check and the sign-off RTL check
# can pair them, at the price of constant or duplicate flops that would otherwise be merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# build options of the top level, such as the memory depth
set define_flags {}
foreach define $defines {
    lappend define_flags -define $define
}
read_rtl -top $top {*}$define_flags {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates: [llength $clock_gates]"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort high -tries 4 -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
