# Commands of the place-and-route tool's own (laypnr) that the layout scripts
# call through a hook, so that flow/ keeps to OpenROAD's commands. flow/load.tcl
# sources this file when PNR_HOOKS names it (tools.mk).

namespace eval flow_hooks {}

# NETS (database nets) keep to the routing layers LAYERS (min-max) in the
# global route and in the detailed route, and nets behind buffers that later
# repairs put on them take the same range
proc flow_hooks::net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# NET (a database net) is given a greatest length of UM microns: the global
# route and the router take such nets first and make way for others last
proc flow_hooks::net_max_length {net um} {
    set_net_routing -max_length $um $net
}
