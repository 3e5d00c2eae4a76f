# procedures shared by the ECO stages

# the pin that drives a net, or "" for a net that a port drives
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# INSTANCE/PIN of an instance terminal
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the nets that lose their wires are routed again by the ECO's route stage
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# lines of a tab-separated file, without comments and blank lines
proc table_rows {path} {
    set channel [open $path]
    set rows {}
    foreach line [split [read $channel] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lappend rows [split $line \t]
        }
    }
    close $channel
    return $rows
}
