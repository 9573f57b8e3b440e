# the router's own commands that the metal-only change uses

# new wire of these nets on these layers, where the router can keep to them
proc eco_route_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# opens, dead ends and rings of the routed nets; returns the fault count
proc eco_wiring_faults {} {
    return [check_wiring -verbose]
}

# the router's rule check of the routed design, written to report
proc eco_route_check {report} {
    detailed_route -check_only -output_drc $report -verbose 1
}
