# Global placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] regions.tcl]

stage_banner "global placement"
open_stage spares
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

set channel_blockages [place_blockages]
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0 \
    -routability_target_rc_metric $place_route_demand
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }

# Release the pin registers to legalization
foreach register $pin_registers { $register setPlacementStatus PLACED }

check_macros
check_constraints
save_stage global_place
