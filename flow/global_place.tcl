# Global placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] regions.tcl]

stage_banner "global placement"
open_stage scan_swap
check_constraints
check_macros
connect_supplies

# Put a buffer at every port; buffer_ports leaves out the inputs under case analysis
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

source [file join [file dirname [info script]] pin_registers.tcl]

# Place for timing and room for routes, the memories' channels kept clear at their mouths
# The placer weights nets by timing but does not buffer or size: its own repair added about a fifth
# of the cell area as buffer chains on high-fanout nets and pushed the half-spines over their ceiling.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep logic out of the whole length of each centre channel between two memories while the placer spreads
# the cells. Their width goes to the memory pins' registers and to the routes that cross between the
# half-spines; logic that the placer put there overflowed the channels' mouths at global routing. The
# blockages go again before legalization, which would push the pin registers out of the channels.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set channel_blockages {}
foreach region [layout_regions] {
    lassign $region kind name box mouths
    if {$kind ne "channel" || [llength $mouths] != 2} continue
    lassign $box x0 y0 x1 y1
    if {$y0 <= double([[$block getCoreArea] yMin]) / $dbu + 1e-3} continue
    lappend channel_blockages [create_blockage -region $box -soft]
    puts [format "%s: kept free of logic from %.2f to %.2f um" $name $y0 $y1]
}
# Hold the band to its density ceiling while the placer spreads the cells: the capture logic follows
# the capture memory's data pins, which face the band, and filled it past its ceiling. The blockage
# goes with the others before legalization.
foreach region [layout_regions] {
    lassign $region kind name box mouths
    if {$kind ne "band"} continue
    lappend channel_blockages [create_blockage -region $box -max_density [expr {round(100 * [dict get $region_density band]) - 5}]]
    puts [format "%s: density held to %d%% during global placement" $name [expr {round(100 * [dict get $region_density band]) - 5}]]
}
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0 \
    -routability_target_rc_metric $place_route_demand
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }

# Release the pin registers to legalization
foreach register $pin_registers { $register setPlacementStatus PLACED }

check_macros
check_constraints
save_stage global_place
