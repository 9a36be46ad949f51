# ECO on the routed layout, timed on the sign-off's own parasitics
#
# The flow's own extraction reads less resistance and capacitance than the sign-off's, whose slow
# corner takes maximum RC, so paths with long wires can meet timing in the flow and miss it in the
# sign-off. This stage reads the parasitics that a sign-off run extracted from the finished layout,
# repairs slew, load, setup and hold on them, legalizes only new and changed cells, routes the
# changed nets again and fills the rows.

source [file join [file dirname [info script]] common.tcl]

stage_banner "ECO on the routed layout"
set parasitics_dir [setting_from_env ECO_PARASITICS ""]
if {$parasitics_dir eq "" || ![file isdirectory $parasitics_dir]} {
    error "ECO_PARASITICS names no folder of sign-off parasitics: '$parasitics_dir'"
}
open_stage_modes final
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time each scene on the sign-off's extraction of its corner
foreach scene [get_scenes] {
    set name [get_name $scene]
    set role [lindex [split $name _] end]
    if {![dict exists $corners $role]} { error "scene $name names no corner" }
    set spef [file join $parasitics_dir [dict get $corners $role].spef]
    if {![file readable $spef]} { error "no parasitics for scene $name: $spef" }
    read_spef -corner $name $spef
    puts "scene $name: parasitics from $spef"
}
report_scenes "sign-off parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note every cell as it stands, to find what the repairs add, resize or move
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair limits, with the scan_en and test_mode trees timed as in the routing stage, then setup and hold
global_route -start_incremental
free_static_ports 1
repair_design -slew_margin $eco_slew_margin -cap_margin $design_cap_margin
free_static_ports 0
report_scenes "after repair of slew and load"
# Setup repair sizes no cell down: a cell sized down here broke the slew limit once routed
repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down
report_scenes "after setup repair"
free_static_ports 1
repair_design -slew_margin $eco_slew_margin -cap_margin $design_cap_margin
free_static_ports 0
report_scenes "after the second repair of slew and load"
repair_timing -hold -hold_margin $eco_hold_margin
report_scenes "after hold repair"

# Legalize only the new and resized cells: the others are locked where they stand
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: [llength $changed] cells new or resized, $removed removed"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Route again every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc [file join $layout_dir reports eco_drc.rpt]
set markers [detailed_route_num_drvs]
puts "eco: detailed route left $markers markers"

# Rerouted long nets can break the antenna rule again: repair and route until none is left
for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file [file join $layout_dir reports eco_antenna.rpt]
    set antennas [ant::antenna_violation_count]
    puts "eco: antenna round $round, $antennas nets over the ratio"
    if {!$antennas} break
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc [file join $layout_dir reports eco_drc.rpt]
    set markers [detailed_route_num_drvs]
    puts "eco: detailed route left $markers markers"
}

# Fill the rows again and save
filler_placement $fill_cells
connect_supplies
check_placement
save_stage eco
if {$markers || $antennas} { error "the ECO left $markers routing markers and $antennas antenna violations" }
