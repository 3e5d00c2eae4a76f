source [file dirname [info script]]/views.tcl
set results $::env(RESULTS)
foreach lef $lefs {
    read_lef $lef
}
read_def $results/11_eco.def
write_db $results/11_eco.odb
