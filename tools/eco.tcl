# ------------------------------------------------------------------
# eco.tcl    The layout tool's own commands of the ECO stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Edit session
# ------------------------------------------------------------------

# Opened before the first edit of a routed design, so that the router can
# tell the nets whose pins change.
proc open_edit_session {} {
    follow_edits
}

# Places the changed cells, routes the changed nets globally and in
# detail, extracts them, and returns a dict of overflow, edges, violations
# and the slacks.
proc route_edits {route_args} {
    follow_edits -detailed -route_args $route_args
}

# ------------------------------------------------------------------
# Repair and routing
# ------------------------------------------------------------------

# Routed repair with a setup margin of its own. It changes only what is not
# held by dont_touch, and routes its changes in the same step.
proc repair_edits {setup_margin hold_margin bottom_layer top_layer} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Mends the router's markers and opens rings of wire; returns the count left.
proc mend_routing {} {
    finish_route
}
