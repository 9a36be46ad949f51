# Metal-only ECO: spliced layout

source [file join [file dirname [info script]] metal_eco_common.tcl]

stage_banner "metal-only ECO, spliced layout"
set eco_stage [setting_from_env ECO_STAGE metal_eco]
set router_setup [setting_from_env ECO_ROUTER_SETUP ""]
if {$router_setup ne ""} { source $router_setup }
read_abstracts
read_def [file join $layout_dir ${eco_stage}_spliced.def]
open_design_modes ""
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Check the wiring, where the router can, and the antennas of the spliced layout
set faults 0
if {[info commands eco_wiring_faults] ne ""} {
    set faults [eco_wiring_faults]
    puts "metal eco: $faults wiring faults"
} else {
    puts "metal eco: no wiring check here, which the sign-off's routing check makes"
}
check_antennas -report_file [file join $layout_dir reports ${eco_stage}_antenna.rpt]
set antennas [ant::antenna_violation_count]
puts "metal eco: $antennas nets over the antenna ratio"
save_stage $eco_stage
if {$faults || $antennas} { error "the spliced layout has $faults wiring faults and $antennas antenna violations" }

# Report the wire of the routed nets
set handle [open [file join $layout_dir ${eco_stage}_nets.txt]]
set names [lsearch -all -inline -not [split [read $handle] \n] ""]
close $handle
set total 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the spliced layout" }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set total [expr {$total + $length}]
    puts [format "metal eco: routed %-40s %8.1f um" $name [expr {$length / 1000.0}]]
}
puts [format "metal eco: %d nets routed again, %.1f um of wire on them" [llength $names] [expr {$total / 1000.0}]]

# Time the result on the flow's extraction
extract_routed
report_scenes "metal eco result"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {csb0 csb1} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![string match *_deselect [[$iterm getNet] getName]]} continue
        set pin [get_pins [$inst getName]/$pin]
        set line [format "metal eco result: %-26s" [get_full_name $pin]]
        foreach scene {slow fast} {
            set setup [lindex [find_timing_paths -through $pin -path_delay max -scene $scene] 0]
            set hold [lindex [find_timing_paths -through $pin -path_delay min -scene $scene] 0]
            append line [format " %s setup %7.3f hold %6.3f" $scene [get_property $setup slack] [get_property $hold slack]]
        }
        puts $line
    }
}
free_static_ports 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "metal eco: %d slew and %d load misses with test_mode and scan_en timed" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
