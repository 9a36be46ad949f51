# Router commands of the metal-only ECO
#
# laypnr's own commands and options that flow/metal_eco.tcl and flow/metal_eco_finish.tcl use where
# they are defined; the flow falls back to OpenROAD's plain commands without them.
#   eco_route: global_route, then detailed_route with -bridge_antennas, which cures antenna violations
#     with metal bridges alone. Its plain detailed_route also cured one with a diode, a new cell.
#   eco_short_net: set_net_routing -max_length, which has a net routed first and as short as it can be.
#     A select net from a sdfstp_1 routed 160.8 um for pins 150 um apart read 0.54 ns of slew. Held to
#     the pins' span, with the a21o's second input on the tie cell instead, it routed 151.9 um and met
#     the 0.5 ns limit.
#   eco_wiring_faults: check_wiring, which counts opens, dead ends and rings of the spliced layout.
# Sourced by the two stages; ECO_ROUTER_SETUP names this file.

proc eco_route {bottom top drc_report} {
    global_route
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -bridge_antennas -output_drc $drc_report
}

proc eco_short_net {net microns} {
    set_net_routing -max_length $microns [get_nets $net]
}

proc eco_wiring_faults {} {
    check_wiring
}
