# ==============================================================================
# route_hooks.tcl -- router commands of the ECO's incremental route
# ==============================================================================

# Opens the incremental session, before the edits
proc eco_route_open {} {
    follow_edits
}

# Routes the changed nets, each on the given layers, and returns the
# session's figures
proc eco_route_nets {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
    follow_edits -detailed
}

# Opens, dead ends and loops of the wiring
proc eco_wiring_faults {} {
    check_wiring
}
