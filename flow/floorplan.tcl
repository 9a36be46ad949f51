# Floorplan

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] regions.tcl]

# Read the netlist and its constraints
stage_banner "floorplan of $netlist_file"
read_abstracts
read_timing_views slow
read_verilog $netlist_file
link_design $top_module
read_constraints
check_constraints
set approved [restrict_cells]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Read the standard-cell area with each flop counted at its scan twin's area
set handle [open $area_report]
set report_text [read $handle]
close $handle
if {![regexp -line {^standard cells, flops at scan area\s+([0-9.]+) um2} $report_text -> scan_cell_area]
    || ![regexp -line {^standard cells as synthesized\s+([0-9.]+) um2} $report_text -> cell_area]} {
    error "$area_report: no standard-cell areas found"
}

# Check the figure against the netlist, so that a stale report stops the run
set netlist_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [master_area [$master getName]]
    set netlist_area [expr {$netlist_area + $area}]
    if {[is_flop_master [$master getName]]} {
        set twin [scan_twin [$master getName] $approved]
        if {$twin eq ""} { error "no approved scan flop for [$master getName]" }
        set scan_extra [expr {$scan_extra + [master_area $twin] - $area}]
    }
}
if {abs($netlist_area - $cell_area) > 1e-3 * $cell_area || abs($netlist_area + $scan_extra - $scan_cell_area) > 1e-3 * $scan_cell_area} {
    error [format "%s gives %.0f um2 of cells (%.0f at scan area), the netlist %.0f (%.0f)" $area_report $cell_area $scan_cell_area \
        $netlist_area [expr {$netlist_area + $scan_extra}]]
}
puts [format "cells: %.0f um2, %.0f um2 with flops at scan area" $cell_area $scan_cell_area]

# Find the memories by master and wrapper instance name
set macro_area 0.0
foreach {column entries} $macro_columns {
    foreach {wrapper data_side} $entries {
        set found {}
        foreach inst [macro_instances] {
            if {[string match sky130_sram_* [[$inst getMaster] getName]] && [regexp "^\\\\?$wrapper\[./\]u_macro\$" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} { error "expected one macro in $wrapper, found [llength $found]" }
        set macro($wrapper) [lindex $found 0]
        set master [[lindex $found 0] getMaster]
        set macro_width($wrapper) [expr {double([$master getWidth]) / $dbu}]
        set macro_height($wrapper) [expr {double([$master getHeight]) / $dbu}]
        set macro_area [expr {$macro_area + $macro_width($wrapper) * $macro_height($wrapper)}]
    }
}
if {[llength [macro_instances]] != [macro_count]} { error "the netlist holds [llength [macro_instances]] macros, not [macro_count]" }

# Keep each read-data net one wire from the macro pin to its capture register, never buffered
set dout_nets 0
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getITerms]] < 2} continue
        set_dont_touch [get_nets [[$iterm getNet] getName]]
        incr dout_nets
    }
}
puts "read data: $dout_nets nets held unbuffered"

# Keep each synchronizer's first stage wired straight to its second, so that nothing else hangs on it
set stage_nets 0
foreach inst [$block getInsts] {
    if {[synchronizer_stage [$inst getName]] ne "1"} continue
    set net [[$inst findITerm Q] getNet]
    set_dont_touch [get_nets [$net getName]]
    incr stage_nets
}
puts "synchronizers: $stage_nets first-stage nets held unbuffered"

# Size the core from the utilization and the aspect ratio
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
if {$site eq "NULL"} { error "no site $site_name in the abstracts" }
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$macro_area + $scan_cell_area / $standard_cell_utilization}]
set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
# Keep the outline fixed since RTL freeze; the utilization check below then catches a netlist that
# has moved away from it
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
    puts [format "core: held at the frozen outline of %.2f x %.2f um" $core_width $core_height]
}
set utilization [expr {$scan_cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "core: %.2f x %.2f um, macros %.0f um2, utilization %.2f%%" $core_width $core_height $macro_area [expr {100 * $utilization}]]
if {$utilization < $standard_cell_utilization - $utilization_tolerance || $utilization > $utilization_ceiling} {
    error "utilization [format %.3f $utilization] lies outside [expr {$standard_cell_utilization - $utilization_tolerance}] to $utilization_ceiling"
}

# Make the die, rows and tracks
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_x0 $margin_left
set core_y0 $margin_bottom
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_right}]
set die_y1 [expr {$core_y1 + $margin_top}]
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
make_tracks
puts [format "die: %.2f x %.2f um" $die_x1 $die_y1]

# Check that the three columns fit across
set column_width {}
foreach {column entries} $macro_columns {
    set widest 0.0
    foreach {wrapper data_side} $entries { set widest [expr {max($widest, $macro_width($wrapper))}] }
    dict set column_width $column $widest
}
set spine_width [expr {($core_width - [tcl::mathop::+ {*}[dict values $column_width]]) / 2}]
puts [format "half-spines: %.2f um each" $spine_width]
if {$spine_width < $spine_min} {
    error [format "columns do not fit across: half-spines of %.2f um, at least %.2f needed" $spine_width $spine_min]
}

# Snap a macro's top edge to the routing grid rule
proc grid_top {top direction} {
    global macro_grid_pitch macro_grid_offset
    set steps [expr {($top - $macro_grid_offset) / $macro_grid_pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : $direction eq "down" ? floor($steps + 1e-9) : round($steps)}]
    return [expr {$steps * $macro_grid_pitch + $macro_grid_offset}]
}

# Check that each column fits in height: stacked at the narrowest legal channels, with the band above
foreach {column entries} $macro_columns {
    set below [dict get $macro_channel_below $column]
    set top [expr {$core_y0 + ($below ? $channel_min : 0.0)}]
    set first 1
    foreach {data_side wrapper} [lreverse $entries] {
        set top [grid_top [expr {$top + ($first ? 0.0 : $channel_min) + $macro_height($wrapper)}] up]
        set first 0
    }
    dict set lowest_band_line $column $top
    set needed [expr {$top + $band_min - $core_y0}]
    puts [format "column %s: needs %.2f um of %.2f" $column $needed $core_height]
    if {$needed > $core_height} {
        error [format "column %s does not fit: %.2f um needed, the core is %.2f um high" $column $needed $core_height]
    }
}

# Place each column's x edge: west and east flush with the core, centre in the middle
set centre_x [expr {$core_x0 + round(($core_width - [dict get $column_width centre]) / 2 / $site_width) * $site_width}]
dict set column_x west $core_x0
dict set column_x centre $centre_x
dict set column_x east [expr {$core_x1 - [dict get $column_width east]}]

# Turn each macro: port-0 address to the nearest half-spine, port-0 data to its channel
proc pin_side {master pattern} {
    set width [$master getWidth]
    set height [$master getHeight]
    set votes {W 0 E 0 S 0 N 0}
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set side [lindex [lsort -integer -index 1 [list [list W $x] [list E [expr {$width - $x}]] [list S $y] [list N [expr {$height - $y}]]]] 0 0]
                dict incr votes $side
            }
        }
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}

proc orientation {master address_side data_side} {
    set flip_y [expr {$address_side ne "" && [pin_side $master addr0*] ne $address_side}]
    set flip_x [expr {[pin_side $master dout0*] ne $data_side}]
    return [lindex {R0 MY MX R180} [expr {$flip_y + 2 * $flip_x}]]
}

dict set facing west E
dict set facing centre ""
dict set facing east W
set side_name {north N south S}

# End the three top memories on one grid line, the band taking an even share of the tightest column's spare height
set share ""
foreach {column entries} $macro_columns {
    set heights [lmap {wrapper data_side} $entries { set macro_height($wrapper) }]
    set spare [expr {($core_height - [tcl::mathop::+ {*}$heights]) / ([llength $heights] + [dict get $macro_channel_below $column])}]
    if {$share eq "" || $spare < $share} { set share $spare }
}
set band_line [grid_top [expr {$core_y1 - $share}] nearest]
set band_line [expr {max($band_line, [tcl::mathfunc::max {*}[dict values $lowest_band_line]])}]
set band_line [expr {min($band_line, [grid_top [expr {$core_y1 - $band_min}] down])}]

# Stack the rest of each column from the south: side columns on the south edge, the centre over a
# channel held at its minimum. Each top edge goes to the grid line nearest an even spread of the rest
# over the channels between memories, within the bounds that keep every channel at its minimum below
# and above it. The channels between the centre memories carry the routes between the half-spines as
# well as the banks' data, and overflowed at global routing when they shared the spare height evenly
# with the channel below.
foreach {column entries} $macro_columns {
    set stack [lreverse $entries]
    set wrappers [lmap {data_side wrapper} $stack { set wrapper }]
    set heights [lmap wrapper $wrappers { set macro_height($wrapper) }]
    set below [dict get $macro_channel_below $column]
    set gap [expr {($band_line - [tcl::mathop::+ {*}$heights] - $core_y0 - ($below ? $channel_min : 0.0)) / ([llength $heights] - 1)}]
    set highest [list $band_line]
    for {set i [expr {[llength $wrappers] - 2}]} {$i >= 0} {incr i -1} {
        set above [expr {[lindex $highest 0] - [lindex $heights $i+1] - $channel_min}]
        set highest [linsert $highest 0 [grid_top $above down]]
    }
    set bottom [expr {$core_y0 + ($below ? $channel_min : 0.0)}]
    set floor [expr {$core_y0 + ($below ? $channel_min : 0.0)}]
    foreach {data_side wrapper} $stack limit $highest {
        set inst $macro($wrapper)
        set lowest [grid_top [expr {$floor + $macro_height($wrapper)}] up]
        set shift [expr {[dict exists $macro_lowered $wrapper] ? [dict get $macro_lowered $wrapper] * $macro_grid_pitch : 0.0}]
        set top [expr {[grid_top [expr {$bottom + $macro_height($wrapper)}] nearest] - $shift}]
        set top [expr {min(max($top, $lowest), $limit)}]
        if {$top < $lowest - 1e-6} { error "column $column does not fit: $wrapper has no legal place" }
        set y [expr {$top - $macro_height($wrapper)}]
        set x [dict get $column_x $column]
        set orient [orientation [$inst getMaster] [dict get $facing $column] [dict get $side_name $data_side]]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "%-16s %-6s %-4s at (%.3f, %.3f), top %.3f" $wrapper $column $orient $x $y $top]
        set bottom [expr {$top + $shift + $gap}]
        set floor [expr {$top + $channel_min}]
    }
}
check_macros

# Check the band and channels that the grid rule left
foreach {column entries} $macro_columns {
    set edges {}
    foreach {wrapper data_side} $entries {
        set box [$macro($wrapper) getBBox]
        lappend edges [expr {double([$box yMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]
    }
    set band [expr {$core_y1 - [lindex $edges 0]}]
    if {$band < $band_min} { error [format "column %s leaves a band of %.2f um" $column $band] }
    set channels {}
    foreach {upper lower} [lrange $edges 1 end-1] { lappend channels [expr {$upper - $lower}] }
    if {[dict get $macro_channel_below $column]} { lappend channels [expr {[lindex $edges end] - $core_y0}] }
    foreach channel $channels {
        if {$channel < $channel_min} { error [format "column %s has a channel of %.2f um" $column $channel] }
    }
    puts [format "column %s: band %.2f um, channels %s um" $column $band [join [lmap c $channels { format %.2f $c }] ", "]]
}

# Cut the rows around the macros, and drop stacks of rows lower than a tap's reach
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_height $row_min_height

# Keep cells out of the channel mouths, where the routes leave for the spines
foreach region [layout_regions] {
    lassign $region kind name box mouths
    foreach mouth $mouths {
        lassign $mouth x0 y0 x1 y1
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
}

# Place the pins on the north edge in order over the spines and centre column, the clock pin on the centre line
set pins {}
foreach entry $pin_order {
    if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $entry -> base high low]} {
        for {set bit $high} {$bit >= $low} {incr bit -1} { lappend pins "$base\[$bit\]" }
    } else {
        lappend pins $entry
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $pins} { error "port [$bterm getName] has no place in the pin order" }
}
foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} { error "the pin order names $pin, which the netlist lacks" }
}
set layer [[[ord::get_db] getTech] findLayer $pin_layer]
set track [$block findTrackGrid $layer]
set track_x [lsort -integer [$track getGridX]]
set track_step [expr {double([lindex $track_x 1] - [lindex $track_x 0]) / $dbu}]
set track_origin [expr {double([lindex $track_x 0]) / $dbu}]
set centre_index [lsearch -exact $pins $centre_pin]
set die_centre [expr {$die_x1 / 2}]
set span_west [expr {[dict get $column_x west] + [dict get $column_width west]}]
set span_east [dict get $column_x east]
set pitch_west [expr {($die_centre - $span_west) / ($centre_index + 1)}]
set pitch_east [expr {($span_east - $die_centre) / ([llength $pins] - $centre_index)}]
set pitch_west [expr {floor($pitch_west / $track_step) * $track_step}]
set pitch_east [expr {floor($pitch_east / $track_step) * $track_step}]
set pin_length 1.0
set pin_width [expr {2 * double([$layer getWidth]) / $dbu}]
set index 0
foreach pin $pins {
    set x [expr {$die_centre + ($index - $centre_index) * ($index < $centre_index ? $pitch_west : $pitch_east)}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_step) * $track_step}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$die_y1 - $pin_length / 2}]] -pin_size [list $pin_width $pin_length]
    incr index
}
puts [format "pins: %d on %s at %.2f um pitch west and %.2f east of %s at x = %.2f, on a %.2f um die" [llength $pins] $pin_layer $pitch_west $pitch_east $centre_pin \
    [expr {double([[[$block findBTerm $centre_pin] getBBox] xMin]) / $dbu}] $die_x1]

save_stage floorplan
