source [file join [file dirname [info script]] views.tcl]

# library layouts beside the LEF views
set layouts [list [view gds sg13g2_stdcell.gds sg13g2_stdcell]]
foreach sram $srams {
    lappend layouts [view gds $sram.gds sg13g2_sram]
}

switch [lindex $argv 0] {
    lefs {
        puts [join $lefs]
    }
    gds {
        puts [join $layouts]
    }
    default {
        error "views_list: name lefs or gds"
    }
}
