# -----------------------------------------------------------------------------
# route.tcl
# Layer ranges that the routers keep nets to
# -----------------------------------------------------------------------------
# The layout tool keeps a net to a layer range in global and detailed
# routing and in its repairs (set_net_routing). A flow on OpenROAD alone
# would route such nets first, with the other layers' capacity taken away
# for them.

proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
