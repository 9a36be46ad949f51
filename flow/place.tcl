# Placement repair and legalization

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] regions.tcl]

stage_banner "repair and detailed placement"
open_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Buffer scan_en and test_mode as trees by location: sinks in groups of at most the fanout limit along a
# Hilbert curve, each group behind a buffer at its centre, level by level up to the port's buffer
set die [$block getDieArea]
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
    if {[llength $loads] == 1 && [is_buffer_master [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }

    # Take out the buffers that placement put on the net, gathering its sinks. An inverter stays as a
    # sink: synthesis puts one where logic needs the port inverted (the SRAM selects share the inverted
    # select with the port clock gates, and take test_mode inverted into a NAND).
    set sinks {}
    set removed {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach branch $frontier {
            foreach iterm [$branch getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[is_buffer_master $master] && ![regexp {__(clk)?inv_} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                    lappend removed $inst
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set frontier $next
    }
    foreach inst $removed {
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ne $net} { odb::dbNet_destroy [$out getNet] }
        }
        odb::dbInst_destroy $inst
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }

    # Group the sinks level by level
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend items [list [hilbert_index 1024 [expr {min(1023, $x * 1024 / [$die xMax])}] [expr {min(1023, $y * 1024 / [$die yMax])}]] $iterm $x $y]
    }
    set level 0
    set count 0
    set fanout $max_fanout
    while {[llength $items] > $fanout} {
        incr level
        set next {}
        set items [lsort -integer -index 0 $items]
        for {set first 0} {$first < [llength $items]} {incr first $fanout} {
            set group [lrange $items $first [expr {$first + $fanout - 1}]]
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 3 }]] / double([llength $group]))}]
            set cell [expr {$level == 1 ? $tree_leaf_buffer : $tree_buffer}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${port}_tree_${level}_$count]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block ${port}_tree_${level}_${count}_net]
            [$buffer findITerm X] connect $branch
            foreach item $group {
                set iterm [lindex $item 1]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            lappend next [list [hilbert_index 1024 [expr {min(1023, $x * 1024 / [$die xMax])}] [expr {min(1023, $y * 1024 / [$die yMax])}]] [$buffer findITerm A] $x $y]
            incr count
        }
        set items $next
        set fanout $static_tree_upper_fanout
    }
    puts "$port: $count tree buffers in $level levels"
}
connect_supplies

# Repair slew, load and fanout; scan_en and test_mode, held constant in func, are repaired too
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -case_ports

# Check that scan_en and test_mode now drive trees of buffers and inverters
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    set depth 0
    set frontier [list $net]
    while {[llength $frontier]} {
        incr depth
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend next [$out getNet] }
                    }
                } else {
                    lappend loads $inst
                }
            }
            if {[llength [$net getITerms]] - 1 > $max_fanout} { error "$port: net [$net getName] has [expr {[llength [$net getITerms]] - 1}] loads" }
        }
        set frontier $next
    }
    puts "$port: [llength $loads] loads, [expr {$depth - 1}] levels of buffers and inverters"
}

# Put each synchronizer's second stage on its first, for legalization to set them side by side. The net
# between them stays unbuffered, and global placement had pulled the second stage of
# u_regs.u_run_request_sync toward its loads, which left 0.59 ns of slew on that net.
set moved 0
foreach inst [$block getInsts] {
    if {[synchronizer_stage [$inst getName]] ne "1"} continue
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        set next [$load getInst]
        if {$next eq $inst || [synchronizer_stage [$next getName]] ne "2"} continue
        lassign [$inst getLocation] x y
        $next setLocation $x $y
        incr moved
    }
}
puts "synchronizers: $moved second stages put on their first"

# Hold each half-spine under its ceiling by moving its topmost cells into the band above it, which has
# room. Global placement packs the half-spines as the nets pull, and put the east one at 0.726 with the
# synchronized register port's netlist; any hold on the half-spines during global placement changed the
# whole placement, and its routed layouts missed setup or the clock slew limit (runs/crossing-01.rst).
set regions [layout_regions]
set densities [region_densities $regions]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach region $regions {
    lassign $region kind name box
    if {$kind ne "spine"} continue
    lassign $box x0 y0 x1 y1
    set aim [expr {[dict get $region_density spine] - $spine_spill_margin}]
    set density [dict get $densities $name]
    if {$density <= $aim} {
        puts [format "%s: density %.3f, none moved" $name $density]
        continue
    }
    set excess [expr {($density - $aim) * ($x1 - $x0) * ($y1 - $y0)}]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [is_spare $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        set cell_box [$inst getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0 / $dbu}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0 / $dbu}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { lappend cells [list $inst $y] }
    }
    set moved 0
    set moved_area 0.0
    foreach entry [lsort -real -decreasing -index 1 $cells] {
        if {$moved_area >= $excess} break
        set inst [lindex $entry 0]
        set cell_box [$inst getBBox]
        $inst setLocation [$cell_box xMin] [expr {round(($y1 + $spine_spill_depth) * $dbu)}]
        set moved_area [expr {$moved_area + double([$cell_box xMax] - [$cell_box xMin]) * ([$cell_box yMax] - [$cell_box yMin]) / $dbu / $dbu}]
        incr moved
    }
    puts [format "%s: density %.3f, %d cells of %.0f um2 moved from its top into the band" $name $density $moved $moved_area]
}

# Legalize
detailed_placement
check_placement -verbose
connect_supplies
check_macros
save_stage place
