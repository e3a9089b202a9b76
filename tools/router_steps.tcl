# Router steps beyond OpenROAD's commands

# Keep nets on a range of layers in both routers
proc step_keep_layers {nets layers} {
    set_net_routing -layers $layers {*}$nets
}
