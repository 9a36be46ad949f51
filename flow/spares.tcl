# Spare cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] regions.tcl]

stage_banner "spare cells"
open_stage scan_swap
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set approved [read_list $cells_dir/approved.txt]

# Check the cluster's cells against the approved list
set cluster_area 0.0
set cluster_sites 0
set site_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
}
if {!$site_width} { error "the floorplan has no rows" }
foreach {role master_name} $spare_cluster {
    if {$master_name ni $approved} { error "spare cell $master_name is not on the approved list" }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no abstract for spare cell $master_name" }
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cluster_sites [expr {[$master getWidth] / $site_width + ($master_name eq $tie_cell ? 2 : 0)}]
}
set logic_area [standard_cell_area]
set cluster_count [expr {max(1, round($spare_area_share * $logic_area / $cluster_area))}]
puts [format "spares: %d clusters of %.1f um2 (%d sites) for %.1f%% of %.0f um2" $cluster_count $cluster_area \
    $cluster_sites [expr {100 * $spare_area_share}] $logic_area]

# Measure the logic in each region by a trial global placement, undone afterwards
set trial_blockages [place_blockages]
global_placement -density $place_density
foreach blockage $trial_blockages { odb::dbBlockage_destroy $blockage }
set regions [layout_regions]
set logic {}
foreach region $regions { dict set logic [lindex $region 1] 0.0 }
set placed_area 0.0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu}]
    set area [expr {double([$cell dx]) * [$cell dy] / $dbu / $dbu}]
    foreach region $regions {
        lassign [lindex $region 2] x0 y0 x1 y1
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        dict set logic [lindex $region 1] [expr {[dict get $logic [lindex $region 1]] + $area}]
        set placed_area [expr {$placed_area + $area}]
        break
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus UNPLACED }
}

# Share the clusters out by the largest remainder
set shares {}
set given 0
foreach region $regions {
    set name [lindex $region 1]
    set exact [expr {$cluster_count * [dict get $logic $name] / $placed_area}]
    dict set shares $name [expr {int($exact)}]
    dict set remainders $name [expr {$exact - int($exact)}]
    incr given [expr {int($exact)}]
}
foreach {name remainder} [lsort -stride 2 -index 1 -real -decreasing $remainders] {
    if {$given >= $cluster_count} break
    dict incr shares $name
    incr given
}

# Free intervals of a row, in database units, outside placed cells, macros with their halo and hard blockages
proc row_obstacles {row} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set box [$row getBBox]
    set halo [expr {round($::macro_halo * $dbu)}]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set cell [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        if {[$cell yMax] + $grow <= [$box yMin] || [$cell yMin] - $grow >= [$box yMax]} continue
        lappend taken [list [expr {[$cell xMin] - $grow}] [expr {[$cell xMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set cell [$blockage getBBox]
        if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
        lappend taken [list [$cell xMin] [$cell xMax]]
    }
    return [lsort -integer -index 0 $taken]
}

# First site-aligned start at or after x in the row, for a span of the given width clear of the obstacles
proc free_start {row taken x width} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set start [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
    foreach span $taken {
        lassign $span x0 x1
        if {$x1 <= $start} continue
        if {$x0 >= $start + $width} break
        set start [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site}]
    }
    if {$start + $width > [$box xMax]} { return "" }
    return $start
}

# Place one cluster in the row nearest the target that has room, searching outwards from the target. The
# cells go side by side from the west, stepping over taps, with a free site on each side of the tie cell.
proc place_cluster {index x y box} {
    global cluster_sites site_width
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set reach [expr {2 * $cluster_sites * $site_width}]
    set rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] < $y0 || [$rbox yMax] > $y1} continue
        lappend rows [list [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $y)}] $row]
    }
    foreach candidate [lsort -integer -index 0 $rows] {
        set row [lindex $candidate 1]
        set left [expr {max($x0, [[$row getBBox] xMin])}]
        set right [expr {min($x1, [[$row getBBox] xMax])}]
        if {$right - $left < $reach} continue
        set taken [row_obstacles $row]
        foreach from [list [expr {max($left, min($x - $reach / 2, $right - $reach))}] $left] {
            set starts [cluster_starts $row $taken $from $right]
            if {[llength $starts]} { return [build_cluster $index $row $starts] }
        }
    }
    error "no row near ([expr {$x / $dbu}], [expr {$y / $dbu}]) has room for spare cluster $index"
}

# Start of each cluster cell from x on, or nothing where the row ends first
proc cluster_starts {row taken x right} {
    global spare_cluster tie_cell site_width
    set starts {}
    foreach {role master_name} $spare_cluster {
        set master [[ord::get_db] findMaster $master_name]
        set pad [expr {$master_name eq $tie_cell ? $site_width : 0}]
        set start [free_start $row $taken $x [expr {[$master getWidth] + 2 * $pad}]]
        if {$start eq "" || $start + [$master getWidth] + 2 * $pad > $right} { return {} }
        lappend starts [expr {$start + $pad}]
        set x [expr {$start + [$master getWidth] + 2 * $pad}]
    }
    return $starts
}

# Create the cluster's cells, every input on the cluster's tie cell, every output open
proc build_cluster {index row starts} {
    global spare_cluster tie_cell
    set block [ord::get_db_block]
    set tie_net [odb::dbNet_create $block spare_${index}_tie_lo]
    set cells {}
    foreach {role master_name} $spare_cluster x $starts {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${index}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus LOCKED
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {$master_name eq $tie_cell} {
                if {[[$iterm getMTerm] getName] eq "LO"} { $iterm connect $tie_net }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
    }
    return $cells
}

# Spread each region's clusters over a grid of its box and place them
set index 0
set spare_cells {}
foreach region $regions {
    lassign $region kind name box
    set count [dict get $shares $name]
    if {!$count} continue
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, round(sqrt($count * ($x1 - $x0) / ($y1 - $y0))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    set dbu_box [lmap value $box { expr {round($value * $dbu)} }]
    for {set i 0} {$i < $count} {incr i} {
        set column [expr {$i % $columns}]
        set row [expr {$i / $columns}]
        set in_row [expr {min($columns, $count - $row * $columns)}]
        set x [expr {round(($x0 + ($x1 - $x0) * ($column + 0.5) / $in_row) * $dbu)}]
        set y [expr {round(($y0 + ($y1 - $y0) * ($row + 0.5) / $rows) * $dbu)}]
        lappend spare_cells {*}[place_cluster $index $x $y $dbu_box]
        incr index
    }
    puts [format "spares: %-22s %3d clusters for %.0f um2 of logic" $name $count [dict get $logic $name]]
}

# Hold the spare gates and their tie nets against repair; the flop stays free, since the tree builder stops
# on a held flop
foreach inst $spare_cells {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} { $net setDoNotTouch 1 }
}
set spare_area [spare_cell_area]
puts [format "spares: %d cells in %d clusters, %.0f um2, %.2f%% of %.0f um2 of logic" [llength $spare_cells] $index \
    $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]

connect_supplies
check_macros
save_stage spares
