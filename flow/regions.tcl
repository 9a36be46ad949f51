# Floorplan regions from the placed macros

# Group the macros into columns by their x extent, west to east
proc macro_columns_found {} {
    set columns {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set key [list [$box xMin] [$box xMax]]
        set placed 0
        foreach column [dict keys $columns] {
            lassign $column x0 x1
            if {[$box xMin] < $x1 && $x0 < [$box xMax]} {
                dict lappend columns $column $inst
                set placed 1
                break
            }
        }
        if {!$placed} { dict set columns $key [list $inst] }
    }
    set ordered {}
    foreach key [lsort -integer -index 0 [dict keys $columns]] {
        set insts [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} [dict get $columns $key]]
        lappend ordered $key $insts
    }
    return $ordered
}

# Regions as {kind name {x0 y0 x1 y1} mouths}, in microns; mouths are boxes at a channel's open ends
proc layout_regions {{mouth_depth ""}} {
    if {$mouth_depth eq ""} { set mouth_depth $::channel_mouth_depth }
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cx0 [expr {double([$core xMin]) / $dbu}]
    set cy0 [expr {double([$core yMin]) / $dbu}]
    set cx1 [expr {double([$core xMax]) / $dbu}]
    set cy1 [expr {double([$core yMax]) / $dbu}]
    set columns [macro_columns_found]
    if {[dict size $columns] != 3} { error "found [dict size $columns] macro columns, not 3" }
    set names {west centre east}
    set top $cy0
    set edges {}
    foreach {key insts} $columns {
        foreach inst $insts { set top [expr {max($top, double([[$inst getBBox] yMax]) / $dbu)}] }
        lappend edges [expr {double([lindex $key 0]) / $dbu}] [expr {double([lindex $key 1]) / $dbu}]
    }
    set regions {}
    lappend regions [list band band [list $cx0 $top $cx1 $cy1] {}]
    lassign $edges west_x0 west_x1 centre_x0 centre_x1 east_x0 east_x1
    lappend regions [list spine west_spine [list $west_x1 $cy0 $centre_x0 $top] {}]
    lappend regions [list spine east_spine [list $centre_x1 $cy0 $east_x0 $top] {}]
    set index 0
    foreach {key insts} $columns {
        set column [lindex $names $index]
        set x0 [expr {double([lindex $key 0]) / $dbu}]
        set x1 [expr {double([lindex $key 1]) / $dbu}]
        set boxes [lmap inst $insts { $inst getBBox }]
        set lows [lmap box $boxes { expr {double([$box yMin]) / $dbu} }]
        set highs [lmap box $boxes { expr {double([$box yMax]) / $dbu} }]
        set gaps {}
        if {[lindex $lows end] - $cy0 > $::row_min_height} { lappend gaps [list $cy0 [lindex $lows end]] }
        for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
            lappend gaps [list [lindex $highs $i+1] [lindex $lows $i]]
        }
        foreach gap [lsort -real -index 0 $gaps] {
            lassign $gap y0 y1
            set mouths {}
            if {$column ne "west"} { lappend mouths [list $x0 $y0 [expr {$x0 + $mouth_depth}] $y1] }
            if {$column ne "east"} { lappend mouths [list [expr {$x1 - $mouth_depth}] $y0 $x1 $y1] }
            lappend regions [list channel [format "%s_channel_%.0f" $column $y0] [list $x0 $y0 $x1 $y1] $mouths]
        }
        incr index
    }
    return $regions
}

# Cell area over free area in each region, taps included, fill and spares left out
proc region_densities {regions} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set used [lrepeat [llength $regions] 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [is_spare $inst]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set index 0
        foreach region $regions {
            lassign [lindex $region 2] x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                lset used $index [expr {[lindex $used $index] + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
                break
            }
            incr index
        }
    }
    set result {}
    foreach region $regions area $used {
        lassign [lindex $region 2] x0 y0 x1 y1
        lappend result [lindex $region 1] [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
    }
    return $result
}

# Keep logic out of the whole length of each centre channel between two memories while the placer spreads
# the cells. Their width goes to the memory pins' registers and to the routes that cross between the
# half-spines; logic that the placer put there overflowed the channels' mouths at global routing. Hold the
# band to its density ceiling too: the capture logic follows the capture memory's data pins, which face the
# band, and filled it past its ceiling. Hold the side columns' channels to their own ceiling, since the data
# of their memory run along them to the half-spine. The caller removes the blockages before legalization,
# which would otherwise push the pin registers out of the channels.
proc place_blockages {} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set blockages {}
    foreach region [layout_regions] {
        lassign $region kind name box mouths
        lassign $box x0 y0 x1 y1
        if {$kind eq "channel" && [llength $mouths] == 2 && $y0 > double([[$block getCoreArea] yMin]) / $dbu + 1e-3} {
            lappend blockages [create_blockage -region $box -soft]
            puts [format "%s: kept free of logic from %.2f to %.2f um" $name $y0 $y1]
        } elseif {$kind eq "channel" && [llength $mouths] == 1} {
            lappend blockages [create_blockage -region $box -max_density [expr {round(100 * $::side_channel_density)}]]
            puts [format "%s: density held to %.0f%% during global placement" $name [expr {100 * $::side_channel_density}]]
        } elseif {$kind eq "band"} {
            set ceiling [expr {round(100 * [dict get $::region_density band]) - 5}]
            lappend blockages [create_blockage -region $box -max_density $ceiling]
            puts [format "%s: density held to %d%% during global placement" $name $ceiling]
        }
    }
    return $blockages
}
