# Router commands of the routing stages
#
# laypnr's own commands that flow/route.tcl and flow/eco.tcl call where they are defined. Without this
# file the detours stay as routed, and the plain repair rounds of flow/route.tcl do all the repair.
#   route_net_short: set_net_routing -max_length, which has a net routed first and within the bound,
#     while other nets give way. flow/common.tcl (shorten_detours) gives it the nets that went far round
#     a crowded place.
#   routed_repair: repair_routed_timing, which repairs setup, slew and load on wires extracted with the
#     slow corner's rules, routes each round's changes, routes late nets that went round again and takes
#     back a round that loses. Hold, and the scan_en and test_mode trees, stay with the plain rounds,
#     which time each corner on its own extraction. On the layout whose plain rounds left the lane 0
#     reciprocal 0.571 ns short, it reached +0.414 ns with no slew or load miss and no routing marker.
# ROUTER_SETUP names this file.

proc route_net_short {net microns} {
    set_net_routing -max_length $microns [get_nets $net]
}

proc routed_repair {setup_margin slew_margin cap_margin rules bottom top} {
    repair_routed_timing -rounds 4 -setup_margin $setup_margin -skip_hold -all_gains \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
