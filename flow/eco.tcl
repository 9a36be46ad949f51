# ECO on the routed layout, timed on the sign-off's own parasitics
#
# The flow's extraction follows the sign-off's within about 0.1 ns, but not exactly. This stage reads
# the parasitics that a sign-off run extracted from the finished layout, repairs slew, load, setup and
# hold on them, legalizes only new and changed cells, routes the changed nets again and fills the rows.
# ECO_FROM and ECO_TO name the stages it reads and writes, for a second round on its own result.

source [file join [file dirname [info script]] common.tcl]

stage_banner "ECO on the routed layout"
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
set before [note_cells]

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

# Legalize only the new and resized cells, and route again every net whose pins changed or moved
legalize_changes $before eco
unroute_changes $before eco
global_route -end_incremental
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc [file join $layout_dir reports eco_drc.rpt]
set markers [detailed_route_num_drvs]
puts "eco: detailed route left $markers markers"

# Rerouted long nets can break the antenna rule again: repair and route until none is left
lassign [antenna_rounds eco [file join $layout_dir reports eco_drc.rpt]] markers antennas

# Fill the rows again and save
filler_placement $fill_cells
connect_supplies
check_placement
save_stage $eco_to
if {$markers || $antennas} { error "the ECO left $markers routing markers and $antennas antenna violations" }
