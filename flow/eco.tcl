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

# Late arrival of a pin at the slow corner, or nothing. With both corners loaded the timer gives the fast
# corner's early arrival and the slow corner's late one, so the late arrival stands for the slow corner.
proc late_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e3} { return "" }
    return $late
}

# The clock net of the port gate of the memory whose read data a register takes, or nothing
proc read_gate_leaf {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} { return "" }
    foreach source [[$data getNet] getITerms] {
        if {![$source isOutputSignal] || ![[[$source getInst] getMaster] isBlock]} continue
        set port [string index [[$source getMTerm] getName] 4]
        set clock [[$source getInst] findITerm clk$port]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
        foreach driver [[$clock getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match $::clock_gate_cell [[[$driver getInst] getMaster] getName]]} {
                return [[[$driver getInst] findITerm CLK] getNet]
            }
        }
    }
    return ""
}

# Delay the leaves whose registers the clock reaches far ahead of its latest sink, since after routing the
# memory clocks behind their port gates lay 0.707 to 0.742 ns after the earliest registers: put one pad
# ahead of each such leaf's driver where that makes no register or memory clock the latest sink and keeps
# every read-data register ahead of its memory's clock by the capture margin. The late arrival's 5% derate
# makes the aim 5% stricter than the clock check's. Memory clock pins count as sinks.
proc pad_early_leaves {} {
    global clock_max_skew clock_skew_aim clock_pad_cell clock_port
    set block [ord::get_db_block]
    set ::clock_touched_nets {}
    set times {}
    set early_registers {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock_port] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set time [late_arrival $pin]
        if {$time eq ""} continue
        lappend times $time
        lappend early_registers [list $inst $time]
    }
    foreach macro [macro_instances] {
        foreach iterm [$macro getITerms] {
            if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set time [late_arrival [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]]
            if {$time ne ""} { lappend times $time }
        }
    }
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set floor [expr {$latest - $clock_skew_aim}]
    puts [format "clock: late arrivals from %.3f to %.3f ns, skew %.3f ns, aim %.3f ns" \
        $earliest $latest [expr {$latest - $earliest}] $clock_skew_aim]
    if {$latest - $earliest <= $clock_skew_aim} { return 0 }

    # Gather the leaf drivers of the early registers
    set leaves {}
    foreach entry $early_registers {
        lassign $entry inst time
        if {$time >= $floor} continue
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { dict set leaves [[$iterm getInst] getName] [$iterm getInst] }
        }
    }

    # Pad each leaf whose latest register stays ahead of the latest sink by more than a pad. A leaf that
    # clocks a memory's port gate is left alone, since padded the memory clock became the latest sink, and
    # so is one with a read-data register that a pad would take past its memory's capture margin.
    set pads 0
    set moved 0
    foreach {name driver} $leaves {
        set output [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set late 0.0
        set room 1e3
        set gated_macros {}
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match $::clock_gate_cell [[$inst getMaster] getName]]} {
                foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                    if {![[[$load getInst] getMaster] isBlock]} continue
                    lappend gated_macros [[$load getInst] getName]
                    set time [late_arrival [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
                    if {$time ne ""} { set late [expr {max($late, $time)}] }
                }
            }
            set data [$inst findITerm D]
            if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                foreach source [[$data getNet] getITerms] {
                    if {![$source isOutputSignal] || ![[[$source getInst] getMaster] isBlock]} continue
                    # A read-data register must stay ahead of its memory's clock by the capture margin
                    set macro [$source getInst]
                    set port [string index [[$source getMTerm] getName] 4]
                    set macro_time [late_arrival [get_pins "[$macro getName]/clk$port"]]
                    set time [late_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
                    if {$macro_time eq "" || $time eq ""} {
                        set room 0.0
                    } else {
                        set room [expr {min($room, (1 - $::capture_margin) * $macro_time - 0.02 - $time)}]
                    }
                }
            }
            set time [late_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            if {$time ne ""} { set late [expr {max($late, $time)}] }
        }
        if {[llength $gated_macros] || $late + $::clock_leaf_pad_delay >= $latest} continue

        # Where a pad would take a read-data register past its memory's clock, move the leaf's early
        # read-data registers onto the leaf of their memory's port gate, which clocks the memory after them
        if {$room < $::clock_leaf_pad_delay} {
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set time [late_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
                set gate_leaf [read_gate_leaf $inst]
                if {$time eq "" || $time >= $latest - $::clock_move_window || $gate_leaf eq ""} continue
                lappend ::clock_touched_nets [$output getNet] $gate_leaf
                $iterm disconnect
                $iterm connect $gate_leaf
                incr moved
            }
            continue
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} continue
        lassign [$driver getLocation] x y
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pad_cell] clk_leaf_pad_$pads]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set padded [odb::dbNet_create $block clk_leaf_pad_${pads}_net]
        $padded setSigType CLOCK
        [$pad findITerm A] connect [$input getNet]
        [$pad findITerm X] connect $padded
        $input disconnect
        $input connect $padded
        incr pads
    }
    puts [format "clock: %d pads ahead of leaves and %d read-data registers moved to their memory's gate leaf, for registers before %.3f ns" \
        $pads $moved $floor]
    return [expr {$pads + $moved}]
}

# Load pins that a max slew report lists as violated
proc slew_violators {report} {
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    return $pins
}

# Drive each listed load pin through a new buffer halfway between it and its net's driver, where the
# two stand more than slew_mend_span um apart
proc mend_slew_pins {pins label} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set mended 0
    foreach name $pins {
        set cut [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        lassign [$inst getLocation] lx ly
        set span [expr {double(abs($dx - $lx) + abs($dy - $ly)) / $dbu}]
        if {$span <= $::slew_mend_span} {
            puts [format "%s: %s stands %.0f um from its driver, left to repair" $label $name $span]
            continue
        }
        set x [expr {($dx + $lx) / 2.0 / $dbu}]
        set y [expr {($dy + $ly) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $::slew_mend_cell -load_pins [get_pins $name] -location [list $x $y] \
            -buffer_name eco_slew_buf -net_name eco_slew_net
        puts [format "%s: %s buffered at (%.0f, %.0f) um, %.0f um from its driver %s" $label $name $x $y $span [$driver getName]]
        incr mended
    }
    return $mended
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
        set before [note_cells]
        if {[pad_early_leaves]} {
            global_route -start_incremental
            legalize_changes $before "clock pads"
            unroute_changes $before "clock pads"
            foreach net [lsort -unique $::clock_touched_nets] {
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
            global_route -end_incremental
            detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
                -output_drc [file join $layout_dir reports eco_drc.rpt]
            extract_routed
        }
    } else {
        extract_routed
    }
    report_scenes "eco round $round"
    free_static_ports 1
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    puts -nonewline $slew_report
    report_check_types -max_capacitance -max_fanout -violators
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    free_static_ports 0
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

    # The repairs time a routed net on the global route's estimate, which put one 0.8 mm net of the
    # butterfly under the limit that the extraction reads it over. Buffer each such pin halfway along.
    mend_slew_pins [slew_violators $slew_report] "eco round $round"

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
