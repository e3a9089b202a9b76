# Router steps beyond OpenROAD's commands

# Keep nets on a range of layers in both routers
proc step_keep_layers {nets layers} {
    set_net_routing -layers $layers {*}$nets
}

# Route the clock alone without timing, so that no repeater is put on a clock
# net to cure an antenna; the full route that follows cures them
proc step_route_clock_alone {args} {
    detailed_route {*}$args -no_timing
}

# Let timing repair give the slack beyond its margin back for area and power,
# or stop it; the setting stays with the saved design
proc step_spend_slack {{spend 1}} {
    set_opt_config -spend_slack $spend
}
