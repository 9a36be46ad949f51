# Floorplan and scan check

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/common.tcl
source $flow_dir/scan_cells.tcl
source $flow_dir/scan_chains.tcl
source $flow_dir/regions.tcl
set floorplan_def [setting_from_env FLOORPLAN_DEF $layout_dir/floorplan.def]
set placed_def [setting_from_env PLACED_DEF $layout_dir/place.def]

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL: $text"
}
proc pass {text} {
    puts "ok: $text"
}
proc um {value} {
    expr {double($value) / $::dbu}
}

# Read the floorplan into a database of its own, the placed layout into the main one
foreach file [list $floorplan_def $placed_def $tech_lef $cell_lef $cells_dir/approved.txt {*}$macro_lefs] {
    if {![file readable $file]} { error "cannot read $file" }
}
puts "checking $placed_def, with utilization from $floorplan_def"
set floorplan_db [odb::dbDatabase_create]
odb::read_lef $floorplan_db $tech_lef
odb::read_lef $floorplan_db $cell_lef
foreach lef $macro_lefs { odb::read_lef $floorplan_db $lef }
if {[odb::read_def [$floorplan_db getTech] $floorplan_def] eq "NULL"} { error "cannot read $floorplan_def" }
read_abstracts
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set approved [read_list $cells_dir/approved.txt]

# Utilization at the floorplan: cells with flops at scan area over the core less the macros
set floorplan [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    if {[is_flop_master [$master getName]]} {
        set twin [scan_twin [$master getName] $approved]
        if {$twin eq ""} { error "no scan twin for [$master getName]" }
        set area [master_area $twin]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core [$floorplan getCoreArea]
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
if {$cell_area <= 0 || $free <= 0} { error "no cells or no free core area in $floorplan_def" }
set utilization [expr {$cell_area / $free}]
set floor [expr {$standard_cell_utilization - $utilization_tolerance}]
set text [format "utilization %.2f%% at the floorplan (%.0f um2 of cells over %.0f um2), band %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $cell_area $free [expr {100 * $floor}] [expr {100 * $utilization_ceiling}]]
if {$utilization < $floor || $utilization > $utilization_ceiling} { fault $text } else { pass $text }

# Macros: column, flush edges, order, orientation and grid
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc side_of {inst pattern} {
    set box [$inst getBBox]
    set votes {W 0 E 0 S 0 N 0}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set side [lindex [lsort -integer -index 1 [list [list W [expr {$x - [$box xMin]}]] [list E [expr {[$box xMax] - $x}]] \
            [list S [expr {$y - [$box yMin]}]] [list N [expr {[$box yMax] - $y}]]]] 0 0]
        dict incr votes $side
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}
set facing {west E centre "" east W}
set macro_faults [llength $faults]
foreach {column entries} $macro_columns {
    set previous ""
    foreach {wrapper data_side} $entries {
        set found [lsearch -all -inline -regexp [lmap inst [macro_instances] { $inst getName }] "^\\\\?$wrapper\[./\]u_macro\$"]
        if {[llength $found] != 1} { fault "no single macro in $wrapper"; continue }
        set inst [$block findInst [lindex $found 0]]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fault "$wrapper is not fixed" }
        switch $column {
            west { if {[$box xMin] != [$core xMin]} { fault "$wrapper is not flush with the core's west edge" } }
            east { if {[$box xMax] != [$core xMax]} { fault "$wrapper is not flush with the core's east edge" } }
            centre {
                if {abs(([$box xMin] + [$box xMax]) - ([$core xMin] + [$core xMax])) > 2 * $site_width} { fault "$wrapper is not in the centre column" }
            }
        }
        if {$previous ne "" && [$box yMax] >= [[$previous getBBox] yMin]} { fault "$wrapper is not south of [$previous getName]" }
        set data [side_of $inst dout0*]
        if {$data ne [dict get {north N south S} $data_side]} { fault "$wrapper turns its data pins $data, not $data_side" }
        set address [dict get $facing $column]
        if {$address ne "" && [side_of $inst addr0*] ne $address} { fault "$wrapper turns its port-0 address away from its half-spine" }
        set steps [expr {([um [$box yMax]] - $macro_grid_offset) / $macro_grid_pitch}]
        if {abs($steps - round($steps)) > 1e-3} { fault "$wrapper has its top edge off the [format %.1f $macro_grid_pitch] um grid" }
        set previous $inst
    }
}
if {[llength $faults] == $macro_faults} { pass "[macro_count] macros in their columns, order and orientation, top edges on the grid" }

# Pins: all on the north edge, on the pin layer, group by group in the specification's order, the
# clock pin by the centre line. The order is written out here rather than taken from the flow's
# pin_order, so that a wrong setting fails the check instead of moving the pins and the check together.
set specified_groups {
    samples           {smp_valid smp_i[15:0] smp_q[15:0]}
    {clock and reset} {clk rst_n}
    spectrum          {spec_valid spec_ready spec_bin[8:0] spec_value[31:0]}
    {register port}   {cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr[9:0] cfg_wdata[31:0] cfg_rdata[31:0] cfg_ack}
    scan              {test_mode scan_en scan_in[7:0] scan_out[7:0]}
}
proc expand_ports {entries} {
    set bits {}
    foreach entry $entries {
        if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $entry -> base high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$base\[$bit\]" }
        } else {
            lappend bits $entry
        }
    }
    return $bits
}
set die [$block getDieArea]
set pins {}
set group_of {}
foreach {group entries} $specified_groups {
    foreach pin [expand_ports $entries] {
        lappend pins $pin
        dict set group_of $pin $group
    }
}
set pin_faults [llength $faults]

# Compare the flow's order with the specification's
set flow_pins [expand_ports $pin_order]
if {$flow_pins ne $pins} {
    set index 0
    while {[lindex $flow_pins $index] eq [lindex $pins $index]} { incr index }
    set flow_pin [expr {$index < [llength $flow_pins] ? [lindex $flow_pins $index] : "nothing"}]
    set specified_pin [expr {$index < [llength $pins] ? [lindex $pins $index] : "nothing"}]
    fault "the flow's pin order differs from the specification's at position [expr {$index + 1}]: $flow_pin, not $specified_pin"
}

# Check each pin's shape and its place east of the one before
set previous_x ""
set previous_pin ""
set places {}
set spans {}
foreach pin $pins {
    set group [dict get $group_of $pin]
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { fault "port $pin is missing"; continue }
    set shapes {}
    foreach bpin [$bterm getBPins] { lappend shapes {*}[$bpin getBoxes] }
    if {[llength $shapes] != 1} { fault "port $pin has [llength $shapes] pin shapes"; continue }
    set shape [lindex $shapes 0]
    if {[[$shape getTechLayer] getName] ne $pin_layer} { fault "port $pin is on [[$shape getTechLayer] getName], not $pin_layer" }
    if {[$shape yMax] != [$die yMax]} { fault "port $pin is not on the north edge" }
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {$previous_x ne "" && $x <= $previous_x} {
        set previous_group [dict get $group_of $previous_pin]
        if {$previous_group eq $group} {
            fault "port $pin stands west of $previous_pin in $group"
        } else {
            fault "port $pin stands west of $previous_pin, so $group does not follow $previous_group"
        }
    }
    dict set places $pin $x
    dict lappend spans $group $x
    set previous_x $x
    set previous_pin $pin
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $pins} { fault "port [$bterm getName] is not in the pin order" }
}
if {[dict exists $places $centre_pin]} {
    set index [lsearch -exact $pins $centre_pin]
    set gap [expr {max(abs([dict get $places $centre_pin] - [dict get $places [lindex $pins $index-1]]), abs([dict get $places [lindex $pins $index+1]] - [dict get $places $centre_pin]))}]
    if {abs(2 * [dict get $places $centre_pin] - [$die xMin] - [$die xMax]) > 2 * $gap} { fault "$centre_pin is not at the die's centre line" }
}
if {[llength $faults] == $pin_faults} {
    foreach {group entries} $specified_groups {
        set xs [dict get $spans $group]
        pass [format "%s: %d pins west to east from x = %.2f to %.2f um" $group [llength $xs] [um [lindex $xs 0]] [um [lindex $xs end]]]
    }
    pass "[llength $pins] pins on $pin_layer along the north edge in the specification's order, $centre_pin on the centre line"
}

# Keep-outs: a soft blockage over each channel mouth
set regions [layout_regions]
set mouths 0
set covered 0
foreach region $regions {
    foreach mouth [lindex $region 3] {
        incr mouths
        lassign [lmap value $mouth { expr {round($value * $dbu)} }] x0 y0 x1 y1
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= $x0 + 1 && [$box yMin] <= $y0 + 1 && [$box xMax] >= $x1 - 1 && [$box yMax] >= $y1 - 1} {
                incr covered
                break
            }
        }
    }
}
set text "$covered of $mouths channel mouths under soft blockages"
if {$mouths == 0 || $covered != $mouths} { fault $text } else { pass $text }

# Region densities
foreach {name density} [region_densities $regions] {
    set kind [lindex [lsearch -inline -index 1 $regions $name] 0]
    set target [dict get $region_density $kind]
    set text [format "%s density %.3f, target %.2f" $name $density $target]
    if {$density > $target} { fault $text } else { pass $text }
}

# Scan chains: count, balance, ends, domains grouped with a lock-up latch at each change
set chains [trace_scan_chains $scan_chains]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop_master [[$inst getMaster] getName]]} continue
    if {[is_spare $inst]} { incr spare_flops } else { incr scan_flops }
}
set lengths {}
set chain_faults [llength $faults]
foreach chain $chains {
    lassign $chain index elements end
    set flops [lmap element $elements { if {[lindex $element 0] ne "flop"} continue; lindex $element 1 }]
    lappend lengths [llength $flops]
    if {![llength $flops]} { fault "chain $index holds no flop"; continue }
    if {$end ne "scan_out\[$index\]"} { fault "chain $index ends at $end" }
    foreach position {0 end} {
        set name [[lindex $flops $position] getName]
        if {[synchronizer_stage $name] ne ""} { fault "chain $index ends on synchronizer $name" }
    }
    set seen {}
    set domain ""
    set clock_net ""
    set latch ""
    foreach element $elements {
        lassign $element kind inst
        if {$kind eq "latch"} { set latch $inst; continue }
        set here [clock_source [$inst findITerm CLK]]
        if {$domain ne "" && $here ne $domain} {
            if {$here in $seen} { fault "chain $index returns to domain $here" }
            if {$latch eq ""} {
                fault "chain $index changes from $domain to $here without a lock-up latch"
            } elseif {[[$latch findITerm GATE_N] getNet] ne $clock_net} {
                fault "chain $index: lock-up latch [$latch getName] is not clocked by the launching flop's clock"
            }
        } elseif {$latch ne ""} {
            fault "chain $index has a lock-up latch inside domain $here"
        }
        if {$here ni $seen} { lappend seen $here }
        set domain $here
        set clock_net [[$inst findITerm CLK] getNet]
        set latch ""
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[llength $chains] != $scan_chains} { fault "[llength $chains] scan chains, not $scan_chains" }
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} { fault "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops" }
if {$longest - $shortest > $scan_balance * $longest} { fault "chains of $shortest to $longest flops differ by over [expr {100 * $scan_balance}]%" }
if {[llength $faults] == $chain_faults} { pass "$scan_chains chains of $shortest to $longest flops, domains grouped, lock-up latches at each change, $spare_flops spare flops left out" }

# Routing layers: the flow's settings and any wires in the layout
set allowed {met1 met2 met3 met4}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    if {$low ni $allowed || $high ni $allowed} { fault "the flow routes $name nets on $range, outside met1 to met4" }
}
set handle [open $placed_def]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set stop [string first "\nEND NETS" $text]
set high_wires 0
if {$start >= 0 && $stop > $start} {
    set high_wires [llength [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(?:met5|li1)\s} [string range $text $start $stop]]]
}
if {$high_wires} { fault "$high_wires signal wires lie outside met1 to met4" } else { pass "signal layers met1 to met4 in the flow and the layout" }

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: all checks passed"
