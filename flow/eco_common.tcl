# procedures shared by the ECO stages (the decision ring patch and the timing ECO)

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

# routing resources as in the route stage
proc eco_routing_resources {} {
    set_global_routing_layer_adjustment Metal2 0.1
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4-Metal5 0.05
    set_routing_layers -signal Metal2-Metal5
}

# the nets that lose their wires are routed again by the incremental global route and the
# detailed router
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
