# Fill and final views

source [file join [file dirname [info script]] common.tcl]

stage_banner "fill and final views"
open_stage_modes route
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Fill the rows
filler_placement $fill_cells
connect_supplies
check_placement

# Check that the layout holds approved cells alone
set approved [read_list $cells_dir/approved.txt]
set foreign {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && $master ni $approved} { dict lappend foreign $master [$inst getName] }
}
if {[dict size $foreign]} {
    dict for {master names} $foreign { puts "not approved: $master ([llength $names], such as [lindex $names 0])" }
    error "[dict size $foreign] cells outside the approved list"
}
puts "cells: every instance is approved or a memory"

# Check that no cell shares its name with a net, which a Verilog reader refuses
set net_names {}
foreach net [$block getNets] { dict set net_names [$net getName] 1 }
set clashes [lmap inst [$block getInsts] { expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]} }]
if {[llength $clashes]} { error "[llength $clashes] cells share their names with nets, such as [lindex $clashes 0]" }
puts "names: no cell shares its name with a net"

# Write the views before extraction, which drops the router's patches
save_stage final
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match *decap* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [stage_file final v]
puts "wrote [stage_file final v] without [llength $physical] kinds of fill, decap and tap cells"

# Time the extracted layout in both modes at both corners
extract_routed
report_scenes "final"
set handle [open [file join $layout_dir reports final_timing.rpt] w]
foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $handle [format "%-11s setup %8.3f ns (TNS %9.3f), hold %7.3f ns (TNS %9.3f)" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
        [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
close $handle

# Report the worst slew and load against their limits over the scenes
with_output_to_variable text { report_check_types -max_slew -max_capacitance -digits 4 }
set handle [open [file join $layout_dir reports final_electrical.rpt] w]
puts $handle "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
puts $handle $text
close $handle
