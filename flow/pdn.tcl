set start 3_pins
source [file dirname [info script]]/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps run north-south over the whole core, SRAMs included, and are the block's supply
# pins. TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.0 -extend_to_core_ring
# The stacks from the rails to TopMetal1 are four cuts wide. With a cut under the whole strap their
# pads on Metal2 to Metal5 closed most tracks of each strap's column, which the SRAM channels and the
# hub cannot spare.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# SRAM grid
# The supply pins of the SRAMs stand upright on Metal4. Metal5 straps cross them and rise to
# TopMetal1, taking a sixth of the only layer that signals have over the macros.
set sram_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -voltage_domains CORE -cells [lsort -unique $sram_masters] -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.5 -pitch 30.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
save_stage 4_pdn
