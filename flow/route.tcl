# Routing

source [file join [file dirname [info script]] common.tcl]

stage_banner "routing"
set router_setup [setting_from_env ROUTER_SETUP ""]
if {$router_setup ne ""} { source $router_setup }
open_stage_modes post_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Legalize with the padding of the cells that break npc.2 beside some neighbours
detailed_placement
check_placement

# Route globally; overflow stops the stage
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file [file join $layout_dir reports route_congestion.rpt]
estimate_parasitics -global_routing
report_scenes "global route"

# Repair timing on the global routes, then route the changes again. The margin covers the detailed
# routes and the sign-off's extraction, whose slow corner takes maximum RC.
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "repaired on global routes"

# Protect every gate, memory pins included, from long wires below it
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement

# Route globally once more from scratch, since an incremental route accepts overflow that a whole one
# stops on
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file [file join $layout_dir reports route_congestion.rpt]

# Route in detail on met1 to met4
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc [file join $layout_dir reports route_drc.rpt]
shorten_detours "detailed route" [file join $layout_dir reports route_drc.rpt]
set markers [detailed_route_num_drvs]
puts "detailed route: $markers markers left"

# Repair setup, slew and load on the extracted wires with the router's own repair where it offers one,
# which routes its changes and takes back a round that loses. Hold, the scan_en and test_mode trees and
# whatever it leaves go to the rounds below.
if {[info commands routed_repair] ne ""} {
    routed_repair $routed_setup_margin $design_slew_margin $design_cap_margin [dict get $extraction_rules slow] \
        [lindex [split $signal_layers -] 0] [lindex [split $signal_layers -] 1]
    shorten_detours "router's repair" [file join $layout_dir reports route_drc.rpt]
}

# Repair what timing, slew and load the detailed routes lost, on wires extracted as the sign-off extracts
# them, and route the changes again, until a round finds nothing to repair. The scan_en and test_mode
# trees are repaired for slew and load with their case analysis lifted, since the timer gives constant
# nets no wires; setup and hold are repaired with it in place, because with it lifted, paths that no mode
# times failed setup and every round of repair was taken back. A round can leave new misses, where a
# rerouted net comes out longer than estimated, so the next round starts from a new extraction.
foreach inst [static_tree_cells] { $inst setDoNotTouch 0 }
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
    extract_routed
    report_scenes "routed round $round"
    # Count slew and load misses with scan_en and test_mode free, as the sign-off counts them
    free_static_ports 1
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    free_static_ports 0
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "routed round %d: setup %.3f ns, hold %.3f ns, %d slew and %d load misses" $round $setup $hold $slews $loads]
    if {$setup >= $routed_setup_margin && $hold >= $routed_hold_margin && !$slews && !$loads} break
    if {$round == $routed_repair_rounds} break
    # Repair only what the round found short: a repair of slew with its margin where no pin is over
    # the limit changed 401 cells of a clean route, and their nets then came out longer
    set before [note_cells]
    global_route -start_incremental
    if {$slews || $loads} {
        free_static_ports 1
        repair_design -slew_margin $routed_slew_margin -cap_margin $design_cap_margin
        free_static_ports 0
    }
    if {$setup < $routed_setup_margin} {
        # Setup repair sizes no cell down: a cell sized down here broke the slew limit once routed
        repair_timing -setup -setup_margin $routed_setup_margin -skip_size_down
        free_static_ports 1
        repair_design -slew_margin $routed_slew_margin -cap_margin $design_cap_margin
        free_static_ports 0
    }
    if {$hold < $routed_hold_margin} {
        repair_timing -hold -hold_margin $routed_hold_margin
    }
    report_scenes "routed round $round repaired"
    lassign [legalize_changes $before "routed round $round"] changed removed
    if {$routed_repair_reroute_all && ($slews || $loads)} {
        # Route every signal net again from the global routes: rerouting only the changed nets took
        # repeaters legalized in the crowded centre channel the long way round (2,089 um for 130 um).
        # The clock nets keep their wires, since routing them again moved the skew by 25 ps. A round
        # that repairs only setup or hold routes only its changes again: routing every net again
        # after 227 hold buffers on a route with no slew miss left 34 misses.
        global_route -end_incremental
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -congestion_iterations $route_congestion_iterations \
            -congestion_report_file [file join $layout_dir reports route_congestion.rpt]
    } else {
        unroute_changes $before "routed round $round"
        global_route -end_incremental
    }
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc [file join $layout_dir reports route_drc.rpt]
    shorten_detours "routed round $round" [file join $layout_dir reports route_drc.rpt]
    puts "routed round $round: [detailed_route_num_drvs] markers left"
}
lassign [antenna_rounds route [file join $layout_dir reports route_drc.rpt] [detailed_route_num_drvs]] markers antennas
connect_supplies
save_stage route
if {$markers || $antennas} { error "routing left $markers markers and $antennas antenna violations" }
