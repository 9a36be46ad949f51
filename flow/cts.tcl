# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] regions.tcl]

stage_banner "clock tree"
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot make $name of $master" }
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net never takes its driver's name, which Verilog would refuse
proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    if {$net eq "NULL"} { error "cannot make net $name" }
    $net setSigType CLOCK
    return $net
}

proc centre_of {iterm} {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The port clock gate that drives a memory clock pin alone, or nothing
proc port_gate {iterm} {
    set net [$iterm getNet]
    set loads 0
    set gate ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            if {[string match $::clock_gate_cell [[$inst getMaster] getName]]} { set gate $inst }
        } else {
            incr loads
        }
    }
    expr {$loads == 1 ? $gate : ""}
}

# Take each memory clock pin off the tree, with the port gate in front of it, noting the registers that
# capture its read data
set macro_clocks {}
foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
        if {![regexp {^clk([0-9])$} [[$iterm getMTerm] getName] -> port] || [$iterm getNet] eq "NULL"} continue
        if {[clock_source $iterm] ne $clock_port} continue
        set captures {}
        foreach out [$macro getITerms] {
            if {![string match "dout$port*" [[$out getMTerm] getName]] || [$out getNet] eq "NULL"} continue
            foreach load [[$out getNet] getITerms] {
                if {$load ne $out && [[$load getMTerm] getName] eq "D"} { lappend captures [$load getInst] }
            }
        }
        set gate [port_gate $iterm]
        if {![llength $captures]} {
            if {$gate ne ""} { error "[$macro getName]/clk$port has a port gate but no read-data register" }
            continue
        }
        if {$gate ne ""} {
            [$gate findITerm CLK] disconnect
            lappend macro_clocks [list [$gate findITerm CLK] $captures $iterm]
        } else {
            lappend macro_clocks [list $iterm $captures $iterm]
            $iterm disconnect
        }
    }
}
set gated [llength [lmap entry $macro_clocks { expr {[lindex $entry 0] ne [lindex $entry 2] ? 1 : [continue]} }]]
puts "memory clock pins taken off the tree: [llength $macro_clocks], $gated of them behind a port gate"

# Gather the sinks of the clock port by the unit clock gate that they sit behind
set clock_net [[$block findBTerm $clock_port] getNet]
set gates {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match $clock_gate_cell [[$inst getMaster] getName]]} {
        dict set gates [$inst getName] $inst
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} { lappend sinks [list [$inst getName] $load {*}[centre_of $load]] }
        }
    } else {
        lappend sinks [list free $iterm {*}[centre_of $iterm]]
    }
}
puts "$clock_port: [llength $sinks] sinks, [dict size $gates] unit clock gates"

# Put four taps along each half-spine, evenly spaced below the band, and two in each half of the band:
# one over the side column and one between the half-spine and the pin
set regions [layout_regions]
foreach region $regions {
    lassign $region kind name box
    set area($name) $box
}
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
lassign $area(band) - band_y0 - band_y1
set band_y [expr {($band_y0 + $band_y1) / 2}]
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set taps {}
foreach side {west east} {
    lassign $area(${side}_spine) x0 y0 x1 y1
    set spine_x($side) [expr {($x0 + $x1) / 2}]
    set spine_y0($side) $y0
    set spine_y1($side) $y1
    set step [expr {($y1 - $y0) / $clock_taps_per_spine}]
    for {set i 0} {$i < $clock_taps_per_spine} {incr i} {
        dict set taps ${side}_$i [list $spine_x($side) [expr {$y1 - ($i + 0.5) * $step}]]
    }
    set outer_x [expr {$side eq "west" ? ($core_x0 + $x0) / 2 : ($x1 + $core_x1) / 2}]
    dict set taps ${side}_band_outer [list $outer_x $band_y]
    dict set taps ${side}_band_inner [list [expr {($spine_x($side) + $pin_x) / 2}] $band_y]
}

# Distance along the open area from a sink to a tap: a sink in a channel is reached through one of the
# channel's open ends, never across the memories on either side of it
set channels {}
foreach region $regions {
    lassign $region kind name box mouths
    if {$kind ne "channel"} continue
    set ends [lmap mouth $mouths { lassign $mouth x0 y0 x1 y1; list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] }]
    lappend channels [list $box $ends]
}

proc route_distance {x y tx ty} {
    foreach channel $::channels {
        lassign $channel box ends
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set best ""
        foreach end $ends {
            lassign $end ex ey
            set distance [expr {abs($x - $ex) + abs($y - $ey) + abs($ex - $tx) + abs($ey - $ty)}]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
        return $best
    }
    expr {abs($x - $tx) + abs($y - $ty)}
}

proc nearest_tap {x y candidates} {
    set best ""
    dict for {tap place} $candidates {
        lassign $place tx ty
        set distance [route_distance $x $y $tx $ty]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}

# Hand each sink to its nearest tap. A memory's read-data registers all go to the tap nearest to the
# memory's clock pin, so that they share one branch with the memory: split between the two ends of a
# channel, they came out of routing up to 0.2 ns apart, and the memory was no longer clocked after all
# of them.
set capture_place {}
foreach entry $macro_clocks {
    lassign $entry - captures pin
    foreach capture $captures { dict set capture_place [$capture getName] [centre_of $pin] }
}
set members {}
foreach sink $sinks {
    lassign $sink group iterm x y
    set name [[$iterm getInst] getName]
    if {[dict exists $capture_place $name]} { lassign [dict get $capture_place $name] x y }
    dict lappend members [list [nearest_tap $x $y $taps] $group] $sink
}

# Move a unit's small groups to the nearest tap where the unit has a large one, so that every gate copy
# drives a tree of its own
dict for {key group_sinks} $members {
    lassign $key tap group
    if {$group eq "free" || [llength $group_sinks] >= $clock_gate_group_min} continue
    set candidates {}
    dict for {other other_sinks} $members {
        lassign $other other_tap other_group
        if {$other_group eq $group && $other_tap ne $tap && [llength $other_sinks] >= $clock_gate_group_min} {
            dict set candidates $other_tap [dict get $taps $other_tap]
        }
    }
    if {![dict size $candidates]} continue
    lassign [lindex $group_sinks 0] - - x y
    set best [list [nearest_tap $x $y $candidates] $group]
    dict set members $best [concat [dict get $members $best] $group_sinks]
    dict unset members $key
}

# Build the trunk from clkinv_8 cells placed by hand, so that every tap lies four inverters from the pin:
# a root under the pin for each half; at the top of the half-spine a head for the spine and a driver for
# the band; in the spine a middle cell and one at the middle of each half, which drives two taps; in the
# band two more cells on the way to each band tap, to make up its depth
set trunk_cells {}
set trunk_nets {}
proc trunk_inverter {name x y input} {
    set inst [new_cell $::clock_trunk_cell $name $x $y]
    [$inst findITerm A] connect $input
    set net [new_net $name]
    [$inst findITerm Y] connect $net
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $net
    return $net
}

foreach iterm [$clock_net getITerms] { $iterm disconnect }
set tap_nets {}
foreach side {west east} {
    set x $spine_x($side)
    set root [trunk_inverter clk_trunk_${side}_root [expr {$pin_x + ($side eq "west" ? -3.0 : 3.0)}] $band_y $clock_net]
    set head [trunk_inverter clk_trunk_${side}_head $x $band_y $root]
    set middle_y [expr {($spine_y0($side) + $spine_y1($side)) / 2}]
    set middle [trunk_inverter clk_trunk_${side}_middle $x $middle_y $head]
    set half [expr {$clock_taps_per_spine / 2}]
    foreach first [list 0 $half] label {upper lower} {
        set ys {}
        for {set i $first} {$i < $first + $half} {incr i} { lappend ys [lindex [dict get $taps ${side}_$i] 1] }
        set quarter_y [expr {[tcl::mathop::+ {*}$ys] / $half}]
        set quarter [trunk_inverter clk_trunk_${side}_$label $x $quarter_y $middle]
        for {set i $first} {$i < $first + $half} {incr i} {
            dict set tap_nets ${side}_$i $quarter
            dict set trunk_length ${side}_$i [expr {abs($pin_x - $x) + abs($band_y - $middle_y) + abs($middle_y - $quarter_y) \
                + abs($quarter_y - [lindex [dict get $taps ${side}_$i] 1])}]
        }
    }
    set band [trunk_inverter clk_trunk_${side}_band $x $band_y $root]
    foreach part {outer inner} {
        lassign [dict get $taps ${side}_band_$part] tx ty
        set way [trunk_inverter clk_trunk_${side}_band_$part [expr {($x + $tx) / 2}] $band_y $band]
        dict set tap_nets ${side}_band_$part [trunk_inverter clk_tap_${side}_band_$part $tx $ty $way]
        dict set trunk_length ${side}_band_$part [expr {abs($pin_x - $x) + abs($x - $tx)}]
    }
}

# At each tap, put a copy of each unit's gate for its registers there, and a branch buffer for the
# ungated registers, which stands in for the gate's delay
set branch_nets {}
set branch_heads {}
set branch_bias {}
dict for {key group_sinks} $members {
    lassign $key tap group
    lassign [dict get $taps $tap] tx ty
    if {$group eq "free"} {
        set head [new_cell $clock_branch_buffer clk_branch_$tap $tx $ty]
        [$head findITerm A] connect [dict get $tap_nets $tap]
        set net [new_net clk_branch_$tap]
        [$head findITerm X] connect $net
    } else {
        set gate [dict get $gates $group]
        set head [new_cell [[$gate getMaster] getName] ${group}_$tap $tx $ty]
        foreach pin {GATE SCE} { [$head findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        [$head findITerm CLK] connect [dict get $tap_nets $tap]
        set net [new_net [string map {. _} $group]_$tap]
        [$head findITerm GCLK] connect $net
    }
    lappend trunk_cells $head
    dict set branch_heads [$head getName] $head
    dict set branch_bias [$head getName] [expr {$clock_trunk_bias * [dict get $trunk_length $tap] / 1000.0}]
    foreach sink $group_sinks {
        set iterm [lindex $sink 1]
        $iterm disconnect
        $iterm connect $net
    }
    lappend branch_nets $net
    puts [format "tap %-14s %-26s %5d sinks" $tap $group [llength $group_sinks]]
}

# Drop the original gates and their nets, now that copies stand at the taps
dict for {name gate} $gates {
    set out [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    if {$out ne "NULL" && ![llength [$out getITerms]]} { odb::dbNet_destroy $out }
}
puts "trunk: [llength $trunk_cells] cells, [llength $branch_nets] branches"

# Legalize the trunk near its places and fix it
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# Build the trees below the branches, and the cfg_clk tree alone. The tree is built at the slow corner,
# where a register clock pin's slew is about 1.6 times that at the typical corner, whose 150 ps the
# sign-off holds it to; routing adds about a tenth. Only the roots below the branches take the double
# spacing rule: with it on half the levels the global router had to drop it on dozens of nets in the
# memory channels, and the first route overflowed there (runs/route-04.rst).
estimate_parasitics -placement
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_nets [list [$cfg_net getName]]

# List the output of each clock gate of the cfg_clk domain too: a gated net left off the list gets no
# tree, and the register port's 36 gated registers then saw 0.8 ns of clock slew
foreach iterm [$cfg_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $clock_gate_cell [[$inst getMaster] getName]]} continue
    lappend cfg_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "cfg_clk: [expr {[llength $cfg_nets] - 1}] clock gates"
clock_tree_synthesis -clk_nets [concat [lmap net $branch_nets { $net getName }] $cfg_nets] \
    -root_buf $clock_branch_root -buf_list $clock_tree_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_branch_diameter \
    -max_sink_slew $clock_sink_slew -apply_ndr root_only
set_propagated_clock [all_clocks]

# Drive each cfg_clk clock gate from a buffer of its own beside the tree's root, since the gate's tree
# is about as deep as the one that it left: on a leaf of the cfg_clk tree, the register port's gated
# registers came 1.2 ns after the others and hold repair put 244 buffer pins on their paths, and hung
# on the root net itself the gate's 170 um of wire gave the root 0.56 ns of slew
set cfg_tree_root [lindex [lmap iterm [$cfg_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
lassign [$cfg_tree_root getLocation] cfg_tree_x cfg_tree_y
set index 0
set cfg_gates {}
foreach gclk [lrange $cfg_nets 1 end] {
    set gate ""
    foreach iterm [[$block findNet $gclk] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    set buffer [new_cell $clock_branch_buffer cfg_gate_clock_$index [expr {$cfg_tree_x / $dbu + 5.0 * ($index + 1)}] \
        [expr {$cfg_tree_y / $dbu}]]
    set net [new_net cfg_gate_clock_$index]
    [$buffer findITerm A] connect $cfg_net
    [$buffer findITerm X] connect $net
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $net
    lappend trunk_cells $buffer
    lappend cfg_gates [list $buffer $gate]
    incr index
}
estimate_parasitics -placement

# Clock each synchronizer's second stage from the leaf of its first. The first stage's output net is
# held unbuffered, so hold repair cannot mend that hop: on leaves of their own the two stages of
# u_regs.u_run_request_sync stood 0.23 ns apart at the fast corner and missed hold by 0.02 ns.
set joined 0
foreach inst [$block getInsts] {
    if {[synchronizer_stage [$inst getName]] ne "1"} continue
    set leaf [[$inst findITerm CLK] getNet]
    set output [$inst findITerm Q]
    if {$leaf eq "NULL" || [$output getNet] eq "NULL"} { error "synchronizer [$inst getName] has no clock or output net" }
    foreach load [[$output getNet] getITerms] {
        set next [$load getInst]
        if {$next eq $inst || [synchronizer_stage [$next getName]] ne "2"} continue
        set clock [$next findITerm CLK]
        if {[$clock getNet] ne $leaf} {
            $clock disconnect
            $clock connect $leaf
            incr joined
        }
    }
}
puts "synchronizers: $joined second stages moved to their first stage's leaf"

estimate_parasitics -placement

# Hang each memory clock pin, through its port gate or one buffer beside it, on the leaf of the read-data
# register nearest to the pin, so that the memory is clocked after the registers that capture its data.
# The leaf of the latest register served at first, but a side memory's clock pin lies up to 500 um from
# its data pins, and that leaf then ran the length of the channel and broke the clock slew limit.
set index 0
set macro_buffers {}
foreach entry $macro_clocks {
    lassign $entry input captures iterm
    lassign [centre_of $iterm] pin_x pin_y
    set nearest ""
    foreach capture $captures {
        lassign [centre_of [$capture findITerm CLK]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $capture
            set nearest_distance $distance
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set macro [$iterm getInst]
    set box [$macro getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set away [expr {round(($macro_halo + 2.0) * $dbu)}]
    switch [lindex [lsort -integer -index 1 [list [list W [expr {$x - [$box xMin]}]] [list E [expr {[$box xMax] - $x}]] \
            [list S [expr {$y - [$box yMin]}]] [list N [expr {[$box yMax] - $y}]]]] 0 0] {
        W { set x [expr {[$box xMin] - $away - 5000}] }
        E { set x [expr {[$box xMax] + $away}] }
        S { set y [expr {[$box yMin] - $away - 2720}] }
        N { set y [expr {[$box yMax] + $away}] }
    }
    if {$input ne $iterm} {
        set buffer [$input getInst]
        $buffer swapMaster [[ord::get_db] findMaster $macro_clock_gate]
        $input connect $leaf
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$index]
        [$buffer findITerm A] connect $leaf
        set net [new_net macro_clock_$index]
        [$buffer findITerm X] connect $net
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $iterm $captures $buffer]
    incr index
}
estimate_parasitics -placement
puts "memory clock pins hung on their registers' leaves: $index"

# Keep each memory's clock behind its latest read-data register by more than the specification's margin,
# as routing takes some of it: where it falls short, weaken the memory's buffer, and then put one more
# buffer ahead of it
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc pin_arrival {inst pin} {
    arrival [get_pins "[$inst getName]/$pin"]
}
set lag_pads 0
foreach entry $macro_buffers {
    lassign $entry iterm captures buffer
    set macro [$iterm getInst]
    set port [[$iterm getMTerm] getName]
    while 1 {
        set capture [tcl::mathfunc::max {*}[lmap register $captures { pin_arrival $register CLK }]]
        set macro_time [pin_arrival $macro $port]
        set lag [expr {$macro_time - $capture}]
        if {$lag >= $clock_macro_lag * $macro_time || $lag_pads >= 2 * [llength $macro_buffers]} break
        set weak [expr {[$buffer findITerm CLK] ne "NULL" ? $macro_clock_weak_gate : $macro_clock_weak_buffer}]
        if {[[$buffer getMaster] getName] ne $weak} {
            $buffer swapMaster [[ord::get_db] findMaster $weak]
            estimate_parasitics -placement
            continue
        }
        set input [$buffer findITerm [expr {[$buffer findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        lassign [$buffer getLocation] x y
        set pad [new_cell $macro_clock_buffer macro_clock_pad_$lag_pads [expr {$x / $dbu}] [expr {$y / $dbu}]]
        [$pad findITerm A] connect [$input getNet]
        set net [new_net macro_clock_pad_$lag_pads]
        [$pad findITerm X] connect $net
        $input disconnect
        $input connect $net
        incr lag_pads
        estimate_parasitics -placement
    }
    puts [format "%s/%s: clocked %.3f ns after its latest read-data register, %.1f%% of %.3f ns" \
        [$macro getName] $port $lag [expr {100 * $lag / $macro_time}] $macro_time]
}
puts "memory clocks: $lag_pads more buffers for their lag"

# Even out the branches: put one more buffer ahead of the head of the branch whose earliest sink is
# furthest ahead, as long as its latest sink stays behind the latest of all and under the pad ceiling,
# until every branch starts within the balance goal of that latest sink. Each branch is timed with a bias for the length of its
# trunk, because the long met4 runs of the trunk come out slower once routed than placement estimates
# give (about 0.13 ns a millimetre at the slow corner), which left the band's short taps early.
proc tree_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [tree_output $inst]
        if {$output ne ""} {
            lappend found {*}[tree_sinks $output]
        } else {
            lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $found
}

# The output net of a clock buffer or inverter, or of a port gate, whose memory clock pin then counts as a
# sink of its branch; empty for any other cell. The memory clock pins are the latest sinks, 0.35 ns after
# their read-data registers, and with the gates hidden from it the balancing left the early branches
# 0.83 ns before them.
proc tree_output {inst} {
    if {[[$inst getMaster] isBlock]} { return "" }
    if {[string match $::clock_gate_cell [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return $net }
            }
        }
        return ""
    }
    if {![regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} { return "" }
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return [$out getNet] }
    }
    return ""
}

proc clock_input {inst} {
    $inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
}

proc even_out {label units {bias {}}} {
    global clock_pad_limit clock_balance_goal clock_pad_delay clock_pad_cell dbu
    set unit_sinks {}
    dict for {name inst} $units {
        set output [expr {[$inst findITerm GCLK] ne "NULL" ? [[$inst findITerm GCLK] getNet] : [tree_output $inst]}]
        dict set unit_sinks $name [tree_sinks $output]
    }
    set pads 0
    while {$pads < $clock_pad_limit} {
        set windows {}
        dict for {name pins} $unit_sinks {
            set shift [expr {[dict exists $bias $name] ? [dict get $bias $name] : 0.0}]
            set times [lmap pin $pins { expr {[arrival $pin] + $shift} }]
            lappend windows [list $name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
        set latest [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 2 }]]
        set first [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 1 }]]
        if {$pads == 0 && $label eq "branch"} {
            foreach window [lsort -real -index 2 $windows] {
                puts [format "branch %-40s %5d sinks from %.3f to %.3f ns" {*}[linsert $window 1 [llength [dict get $unit_sinks [lindex $window 0]]]]]
            }
        }
        set name ""
        foreach window [lsort -real -index 1 $windows] {
            lassign $window candidate early late
            if {$latest - $early <= $clock_balance_goal} break
            if {$late + $clock_pad_delay <= $latest && $late + $clock_pad_delay <= $::clock_pad_ceiling} {
                set name $candidate
                break
            }
        }
        if {$name eq ""} break
        set inst [dict get $units $name]
        set input [clock_input $inst]
        lassign [$inst getLocation] x y
        set pad [new_cell $clock_pad_cell clk_${label}_pad_$pads [expr {$x / $dbu}] [expr {$y / $dbu}]]
        [$pad findITerm A] connect [$input getNet]
        set net [new_net clk_${label}_pad_$pads]
        [$pad findITerm X] connect $net
        $input disconnect
        $input connect $net
        lappend ::trunk_cells $pad
        incr pads
        estimate_parasitics -placement
        puts [format "%s pad %d before %s, which started at %.3f ns" $label $pads $name $early]
    }
    puts [format "%s: evened out with %d buffers, sinks from %.3f to %.3f ns" $label $pads $first $latest]
}

# Even out the branches
even_out branch $branch_heads $branch_bias

# Delay the cfg_clk tree to the mean arrival of clk, since shift mode times both pins as one tester clock
# and the crossings between the domains would otherwise need hold buffers for the whole difference
proc mean_arrival {clock} {
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set inst [$::block findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        lappend times [arrival $pin]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The buffers stand beside the root of the cfg_clk tree, since the last of them drives it; beside the pin
# they left that wire 0.9 ns slow.
set cfg_root [lindex [lmap iterm [$cfg_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
lassign [$cfg_root getLocation] cfg_root_x cfg_root_y
set target [mean_arrival clk]
set cfg_pads 0
while {[mean_arrival cfg_clk] < $target - $clock_pad_delay / 2 && $cfg_pads < $clock_pad_limit} {
    set loads [lmap iterm [$cfg_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set pad [new_cell $clock_pad_cell cfg_clk_pad_$cfg_pads [expr {$cfg_root_x / $dbu + 5.0 * ($cfg_pads % 8)}] [expr {$cfg_root_y / $dbu}]]
    set net [new_net cfg_clk_pad_$cfg_pads]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$pad findITerm A] connect $cfg_net
    [$pad findITerm X] connect $net
    lappend trunk_cells $pad
    incr cfg_pads
    estimate_parasitics -placement
}
puts [format "cfg_clk delayed by %d buffers: mean arrival %.3f ns, clk %.3f ns" $cfg_pads [mean_arrival cfg_clk] $target]

# Feed each cfg_clk gate's buffer from the pad that brings its registers nearest the rest of the domain.
# The tree builder does not balance a gated branch: fed from the last pad, the register port's gated
# registers came 0.59 ns after the domain's mean at the slow corner, against the 0.6 ns that the sign-off
# allows a port register.
proc pins_mean {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / [llength $pins]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
foreach entry $cfg_gates {
    lassign $entry buffer gate
    set gated [tree_sinks [[$gate findITerm GCLK] getNet]]
    set gated_names [lmap pin $gated { get_full_name $pin }]
    set others {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock cfg_clk] {
        if {[lsearch -exact $gated_names [get_full_name $pin]] < 0} { lappend others $pin }
    }
    set input [$buffer findITerm A]
    set steps 0
    while 1 {
        set lag [expr {[pins_mean $gated] - [pins_mean $others]}]
        set driver [net_driver [$input getNet]]
        if {$lag <= $clock_pad_delay / 2 || $driver eq "" || ![string match cfg_clk_pad_* [$driver getName]]} break
        set up [[$driver findITerm A] getNet]
        $input disconnect
        $input connect $up
        incr steps
        estimate_parasitics -placement
    }
    puts [format "cfg_clk gate %s: %d registers %.3f ns after the domain's other %d, its buffer %d pads up the chain" \
        [$gate getName] [llength $gated] $lag [llength $others] $steps]
}

# Keep the trunk as built
foreach inst $trunk_cells { set_dont_touch [get_cells [$inst getName]] }
foreach net $trunk_nets { set_dont_touch [get_nets [$net getName]] }

# Legalize the tree's cells
detailed_placement
check_placement
connect_supplies
save_stage cts
