source [file join [file dirname [info script]] .. flow views.tcl]
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
