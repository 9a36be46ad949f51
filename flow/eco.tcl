# ECO on the routed layout, timed on the sign-off's own parasitics
#
# This stage reads the parasitics that a sign-off run extracted from the finished layout, repairs slew,
# load, setup and hold on them, legalizes only new and changed cells and routes only the changed nets
# again. Further rounds repair on the flow's extraction of the round before, which gives the
# sign-off's values, until a round finds nothing to repair or eco_rounds have run. Then it fills the
# rows. ECO_FROM and ECO_TO name the stages it reads and writes.

source [file join [file dirname [info script]] common.tcl]

stage_banner "ECO on the routed layout"
set router_setup [setting_from_env ROUTER_SETUP ""]
if {$router_setup ne ""} { source $router_setup }
set parasitics_dir [setting_from_env ECO_PARASITICS ""]
if {$parasitics_dir eq "" || ![file isdirectory $parasitics_dir]} {
    error "ECO_PARASITICS names no folder of sign-off parasitics: '$parasitics_dir'"
}
set eco_from [setting_from_env ECO_FROM final]
set eco_to [setting_from_env ECO_TO eco]
open_stage_modes $eco_from
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time each scene on the sign-off's extraction of its corner
proc read_signoff_parasitics {parasitics_dir} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set role [lindex [split $name _] end]
        if {![dict exists $::corners $role]} { error "scene $name names no corner" }
        set spef [file join $parasitics_dir [dict get $::corners $role].spef]
        if {![file readable $spef]} { error "no parasitics for scene $name: $spef" }
        read_spef -corner $name $spef
        puts "scene $name: parasitics from $spef"
    }
}

# Repair on the sign-off's parasitics, then on the extraction of each round's result, which gives the
# sign-off's values (tools/extraction.tcl), until a round finds nothing to repair. Each round
# legalizes only new and changed cells and routes again only the nets whose pins changed or moved.
remove_fillers
set start [note_cells]
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
set markers 0
for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
    if {$round == 1} {
        read_signoff_parasitics $parasitics_dir
    } else {
        extract_routed
    }
    report_scenes "eco round $round"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d slew and %d load misses" $round $setup $hold $slews $loads]
    if {$setup >= 0 && $hold >= 0 && !$slews && !$loads} break
    if {$round > $eco_rounds} break

    # Repair limits, with the scan_en and test_mode trees timed as in the routing stage, then setup and hold
    set before [note_cells]
    global_route -start_incremental
    free_static_ports 1
    repair_design -slew_margin $eco_slew_margin -cap_margin $design_cap_margin
    free_static_ports 0
    report_scenes "eco round $round, after repair of slew and load"
    # Setup repair sizes no cell down: a cell sized down here broke the slew limit once routed
    repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down
    report_scenes "eco round $round, after setup repair"
    free_static_ports 1
    repair_design -slew_margin $eco_slew_margin -cap_margin $design_cap_margin
    free_static_ports 0
    report_scenes "eco round $round, after the second repair of slew and load"
    repair_timing -hold -hold_margin $eco_hold_margin
    report_scenes "eco round $round, after hold repair"

    # Legalize only the new and resized cells, and route again every net whose pins changed or moved
    legalize_changes $before "eco round $round"
    unroute_changes $before "eco round $round"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc [file join $layout_dir reports eco_drc.rpt]
    shorten_detours "eco round $round" [file join $layout_dir reports eco_drc.rpt]
    set markers [detailed_route_num_drvs]
    puts "eco round $round: detailed route left $markers markers"
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} { incr changed }
}
puts "eco: $changed cells new or resized in all"

# Rerouted long nets can break the antenna rule again: repair and route until none is left
lassign [antenna_rounds eco [file join $layout_dir reports eco_drc.rpt] $markers] markers antennas

# Fill the rows again and save
filler_placement $fill_cells
connect_supplies
check_placement
save_stage $eco_to
if {$markers || $antennas} { error "the ECO left $markers routing markers and $antennas antenna violations" }
