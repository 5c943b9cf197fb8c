# The router's own commands behind the names that the layout stages call

# Closing pass of detailed routing: returns the violations still open
proc finish_detailed_route {} {
    return [finish_route]
}

# Setup, hold and limit repair on extracted wires. Each round routes and
# extracts again, and a round that makes things worse is undone. With
# recover set, the first round also trades setup slack beyond the margin
# for cell area.
proc repair_on_extracted_wires {rules setup_margin hold_margin design_args route_args recover} {
    set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -exact] -design_args $design_args -route_args $route_args]
    if {$recover} {
        lappend options -recover
    }
    repair_routed_timing {*}$options
}

# Incremental placement and routing around edits made by hand: open the
# session before the edits, route after them, and close it with
# global_route -end_incremental.
proc begin_edits {} {
    follow_edits
}

proc route_edits {rules route_args} {
    return [follow_edits -detailed -extract_args [list -ext_model_file $rules -exact] -route_args $route_args]
}

# Repairs weigh a percent of the clock period against this percent of cell
# area
proc price_period_in_area {percent} {
    set_opt_config -area_per_period $percent
}
