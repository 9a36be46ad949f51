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
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0 \
    -routability_target_rc_metric $place_route_demand
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }

# Release the pin registers to legalization
foreach register $pin_registers { $register setPlacementStatus PLACED }

check_macros
check_constraints
save_stage global_place
