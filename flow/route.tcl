# Routing

source [file join [file dirname [info script]] common.tcl]

stage_banner "routing"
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
set markers [detailed_route_num_drvs]
puts "detailed route: $markers markers left"

# Repair what timing, slew and load the detailed routes lost, on extracted wires, and route the changes
# again. The scan_en and test_mode trees stay as repaired after the clock tree: with their case analysis
# lifted here, paths that no mode times failed setup and every round of repair was taken back.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -design_args [list -slew_margin $design_slew_margin -cap_margin $design_cap_margin] \
    -route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
report_scenes "detailed route"

# Repair the scan_en and test_mode trees on their extracted wires, which come out longer than estimated,
# with their case analysis lifted, and route the changes again
free_static_ports 1
foreach inst [static_tree_cells] { $inst setDoNotTouch 0 }
extract_parasitics -for_timing
global_route -start_incremental
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
detailed_placement
check_placement
global_route -end_incremental
free_static_ports 0
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc [file join $layout_dir reports route_drc.rpt]
set markers [detailed_route_num_drvs]
puts "detailed route after repair: $markers markers left"
check_antennas -report_file [file join $layout_dir reports route_antenna.rpt]
set antennas [ant::antenna_violation_count]
puts "antennas: $antennas nets over the ratio"
connect_supplies
save_stage route
if {$markers || $antennas} { error "routing left $markers markers and $antennas antenna violations" }
