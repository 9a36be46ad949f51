# Shared steps of the layout stages

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $layout_dir $layout_dir/reports

proc stage_banner {text} {
    puts "== $text"
}

# Read the kit and macro abstracts
proc read_abstracts {} {
    global tech_lef cell_lef macro_lefs
    if {![llength $macro_lefs]} { error "no SRAM abstracts under $::views_dir" }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
}

# Read Liberty for the given corners, the macros' typical view at each
proc read_timing_views {{corner_roles slow}} {
    global macro_libs kit_dir corners
    if {![llength $macro_libs]} { error "no SRAM Liberty under $::views_dir" }
    if {[llength $corner_roles] > 1} {
        define_corners {*}$corner_roles
        foreach role $corner_roles {
            read_liberty -corner $role $kit_dir/lib/sky130_fd_sc_hd__[dict get $corners $role].lib
            foreach lib $macro_libs { read_liberty -corner $role $lib }
        }
    } else {
        read_liberty $kit_dir/lib/sky130_fd_sc_hd__[dict get $corners $corner_roles].lib
        foreach lib $macro_libs { read_liberty $lib }
    }
}

# Keep repair and the tree to the approved cells
proc restrict_cells {} {
    set approved [read_list $::cells_dir/approved.txt]
    set banned {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[string match sky130_fd_sc_hd__* $name] && $name ni $approved} { lappend banned $name }
        }
    }

    # Leave out the probe and power-domain cells too, which the approved list keeps
    foreach pattern {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*} {
        lappend banned {*}[lmap m [get_lib_cells -quiet */$pattern] { get_name $m }]
    }
    set banned [lsort -unique $banned]
    if {[llength $banned]} { set_dont_use $banned }
    puts "dont_use: [llength $banned] library cells outside the approved list"
    return $approved
}

proc read_list {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set handle [open $path]
    set names [lsearch -all -inline -not [split [read $handle] "\n"] ""]
    close $handle
    if {![llength $names]} { error "$path is empty" }
    return $names
}

# Read the constraints, and stop on any query in them that matches nothing; queries made inside
# procedures, such as the clock-arrival helper's, are left alone
proc read_constraints {{file ""}} {
    if {$file eq ""} { set file $::sdc_file }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::sdc_plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::sdc_plain_QUERY {*}$args]
            if {[info level] == 1 && ![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::sdc_plain_$query ::$query
    }
    if {$failed} { error $message }
}

# Stop on endpoints that nothing times, and on registers without a clock; a memory clock pin tied low
# on an unused port is let pass. An endpoint with a setup bound whose hold check is false by an
# exception, such as a chain's first scan input behind scan_in, is timed as the constraints mean.
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set untimed {}
    set hold_free 0
    foreach line [lrange [split [string trim $text] \n] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pins [get_pins -quiet $name]
        if {![llength $pins]} { set pins [get_ports -quiet $name] }
        set slack [expr {[llength $pins] ? [get_property [lindex $pins 0] slack_max] : "INF"}]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            incr hold_free
        } else {
            lappend untimed $name
        }
    }
    if {[llength $untimed]} {
        puts [join $untimed \n]
        error "constraints leave [llength $untimed] endpoints untimed"
    }
    with_output_to_variable text { check_setup -verbose -no_clock }
    set unclocked {}
    set tied 0
    foreach line [lrange [split [string trim $text] \n] 1 end] {
        set name [string trim $line]
        set inst [[ord::get_db_block] findInst [string range $name 0 [string last / $name]-1]]
        if {$inst ne "NULL" && ([[$inst getMaster] isBlock] || [is_spare $inst])} {
            incr tied
        } else {
            lappend unclocked $name
        }
    }
    if {[llength $unclocked]} {
        puts [join $unclocked \n]
        error "[llength $unclocked] register clock pins have no clock"
    }
    puts "constraints: every endpoint is timed, every register clocked ($tied unused memory and spare clock pins tied off, $hold_free endpoints bounded for setup alone)"
}

# Join every supply pin to VDD or VSS, and stop on one left open
proc connect_supplies {} {
    global power_net ground_net
    clear_global_connect
    add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB)$} -power
    add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
    add_global_connection -net $power_net -pin_pattern {^vccd1$} -power
    add_global_connection -net $ground_net -pin_pattern {^vssd1$} -ground
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {[$iterm getSigType] eq "POWER" ? $power_net : $ground_net}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                if {[incr open] <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins are not on $power_net or $ground_net" }
    puts "supplies: every supply pin is on $power_net or $ground_net"
}

# Stop on a macro that is unplaced, off grid, outside the core or over another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db] getTech]
    set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set macros [macro_instances]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        lassign [$inst getLocation] x y
        if {$x % $step || $y % $step} { lappend faults "$name at ($x $y) is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] != [macro_count]} { lappend faults "found [llength $macros] macros, not [macro_count]" }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "illegal macro placement"
    }
    puts "macros: [llength $macros] placed, fixed, on grid, inside the core and apart"
}

proc macro_count {} {
    expr {[llength [concat {*}[dict values $::macro_columns]]] / 2}
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc stage_file {name extension} {
    return [file join $::layout_dir $name.$extension]
}

# Load a saved stage with its views and constraints
proc open_stage {name {corner_roles slow}} {
    read_db [stage_file $name odb]
    read_timing_views $corner_roles
    read_constraints
    uplevel #0 [list source $::rc_file]
    restrict_cells
    pad_cells
}

# Keep a site free beside the cells whose poly cut layer (npc) lies too near their edge for some
# neighbours: the sign-off's DRC found npc.2 between conb_1, and2_0, buf_1 or clkbuf_1 and the cell
# abutting them
proc pad_cells {} {
    foreach master $::padded_cells {
        set_placement_padding -masters $master -left 1 -right 1
    }
}

# Load a stage with its clock tree built, timed in func and shift at the slow and fast corners; func
# stays the mode of commands. The shift scenes are made before their constraints are read, so that the
# port budgets there count from that mode's own clock arrival.
proc open_stage_modes {name} {
    global corners
    read_db [stage_file $name odb]
    read_timing_views {slow fast}
    set ::clock_tree_built 1
    set_mode func
    read_constraints
    set macro_names [lsort -unique [lmap lib [get_libs sky130_sram_*] { get_name $lib }]]
    set_mode shift
    foreach role {slow fast} {
        define_scene shift_$role -mode shift -liberty [list sky130_fd_sc_hd__[dict get $corners $role] {*}$macro_names]
    }
    read_constraints $::shift_sdc_file
    set_mode func
    uplevel #0 [list source $::rc_file]
    restrict_cells
    pad_cells
}

# Spare cells are named spare_CLUSTER_ROLE
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Area of the standard cells, without taps, fill and spares
proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [is_spare $inst]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}

proc spare_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst]} continue
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}

# Lift or restore the case analysis of scan_en and test_mode in both modes. The sign-off holds their trees
# to the slew and load limits, though both modes hold them constant, and the timer gives constant nets no
# wires, so repairs of those limits run with the case analysis lifted.
proc free_static_ports {free} {
    set ports [get_ports {scan_en test_mode}]
    foreach {mode value} {shift 1 func 0} {
        set_mode $mode
        if {$free} { unset_case_analysis $ports } else { set_case_analysis $value $ports }
    }
}

# The buffers and inverters of the scan_en and test_mode trees
proc static_tree_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach port {scan_en test_mode} {
        set frontier [list [[$block findBTerm $port] getNet]]
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                    lappend cells $inst
                }
            }
            set frontier $next
        }
    }
    return $cells
}

# Worst setup and hold slack of each scene
proc report_scenes {label} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts [format "%s: %-11s setup %8.3f ns (TNS %9.3f), hold %7.3f ns" $label $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
}

proc save_stage {name} {
    write_db [stage_file $name odb]
    write_def [stage_file $name def]
    puts "saved [stage_file $name odb]"
}

# Extract the routed wires at one corner with the kit's rules for that corner, the same rules and via
# resistances as the sign-off's extraction, and return the SPEF written
proc extract_corner {role} {
    global corners extraction_rules via_resistance
    if {![dict exists $corners $role]} { error "no corner $role" }
    set tech [ord::get_db_tech]
    dict for {layer ohms} $via_resistance { [$tech findLayer $layer] setResistance $ohms }
    if {![info exists ::process_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner_defined 1
    }
    set rules [dict get $extraction_rules $role]
    if {![file readable $rules]} { error "no extraction rules for the $role corner: $rules" }
    set spef [file join $::layout_dir parasitics [dict get $corners $role].spef]
    file mkdir [file dirname $spef]
    set setup [setting_from_env EXTRACTION_SETUP ""]
    if {$setup ne ""} { uplevel #0 [list source $setup] }
    if {[info commands external_extraction] ne ""} {
        external_extraction $rules $via_resistance $spef
    } else {
        extract_parasitics -ext_model_file $rules
        write_spef $spef
    }
    return $spef
}

# Time each scene on its own corner's extraction
proc extract_routed {} {
    set spefs {}
    set scenes [lmap scene [get_scenes] { get_name $scene }]
    foreach scene $scenes {
        set role [lindex [split $scene _] end]
        if {![dict exists $spefs $role]} { dict set spefs $role [extract_corner $role] }
        read_spef -corner $scene [dict get $spefs $role]
    }
    # Put the wire values back for the estimates of changed nets, which otherwise follow the last rules extracted
    uplevel #0 [list source $::rc_file]
    puts "parasitics: extracted at [join [dict keys $spefs] {, }] for [join $scenes {, }]"
}

# Each cell's master, location and placement status, to find what a repair adds, resizes or moves
proc note_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

# Legalize only the cells that are new or resized since the note: the others are locked where they stand
proc legalize_changes {before label} {
    set block [ord::get_db_block]
    set changed 0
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
            incr changed
        }
    }
    set removed 0
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    puts "$label: $changed cells new or resized, $removed removed"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    return [list $changed $removed]
}

# Remove the wires of every net whose pins changed or moved since the note, for the router to route again
proc unroute_changes {before label} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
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
    puts "$label: [dict size $touched] nets to route again"
    return [dict size $touched]
}

# Nets that the router took far round a crowded place: wire longer than detour_ratio times the
# span of their pins and longer than it by detour_excess um. Returns {net span length} in um.
proc detoured_nets {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set length [expr {double([$wire getLength]) / $dbu}]
        if {$length < $::detour_excess} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        if {[llength $xs] < 2} continue
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$length > $::detour_ratio * $span && $length > $span + $::detour_excess} {
            lappend found [list [$net getName] $span $length]
        }
    }
    return $found
}

# Route again the detoured nets, each held to a length near its pins' span, where the router offers a
# bound on a net's length (route_net_short, from the router's setup file); the bounded nets go first and
# give way last. Returns the number of nets routed again.
proc shorten_detours {label drc_report} {
    global signal_layers
    if {[info commands route_net_short] eq ""} {
        puts "$label: no bound on net length in this router, detours left as they are"
        return 0
    }
    set detours [detoured_nets]
    if {![llength $detours]} {
        puts "$label: no detoured net"
        return 0
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach entry $detours {
        lassign $entry name span length
        route_net_short $name [expr {max($::detour_bound * $span, $span + 2 * $::detour_excess / 3.0)}]
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $drc_report
    set worst [lindex [lsort -real -decreasing -index 2 $detours] 0]
    puts [format "%s: %d detoured nets routed again with a bound, the longest %s at %.0f um for a span of %.0f um" \
        $label [llength $detours] [lindex $worst 0] [lindex $worst 2] [lindex $worst 1]]
    return [llength $detours]
}

# Repair antenna violations and route again, for up to three rounds, starting from the markers that the
# last detailed route left; returns the routing markers and the nets still over the ratio
proc antenna_rounds {label drc_report markers} {
    global antenna_diode antenna_ratio_margin signal_layers
    set bottom [lindex [split $signal_layers -] 0]
    set top [lindex [split $signal_layers -] 1]
    for {set round 1} {$round <= 3} {incr round} {
        check_antennas -report_file [file join $::layout_dir reports ${label}_antenna.rpt]
        set antennas [ant::antenna_violation_count]
        puts "$label: antenna round $round, $antennas nets over the ratio"
        if {!$antennas} break
        global_route -start_incremental
        repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
        detailed_placement
        check_placement
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report
        set markers [detailed_route_num_drvs]
        puts "$label: detailed route left $markers markers"
    }
    return [list $markers $antennas]
}
