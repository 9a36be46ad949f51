# Metal-only ECO: SRAM selects held high in test mode

source [file join [file dirname [info script]] metal_eco_common.tcl]

stage_banner "metal-only ECO with spare cells"
set start_db [setting_from_env START_DB ""]
if {$start_db eq "" || ![file readable $start_db]} { error "START_DB names no readable start database: '$start_db'" }
set eco_stage [setting_from_env ECO_STAGE metal_eco]
set router_setup [setting_from_env ECO_ROUTER_SETUP ""]
if {$router_setup ne ""} { source $router_setup }
open_design_modes $start_db
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Centre of an instance or pin, in database units
proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
    format %.1f [expr {double($value) / $::dbu}]
}

# Find the select pins in use: csb pins of the memories whose net is driven by logic, not a tie cell
set selects {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {csb0 csb1} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { error "[$inst getName]/$pin has no driver" }
        if {[string match *conb* [[[$driver getInst] getMaster] getName]]} continue
        lappend selects [list $iterm $driver]
    }
}
puts "metal eco: [llength $selects] select pins in use"
if {![llength $selects]} { error "no select pin in use" }

# Time the start on the flow's extraction, which gives the sign-off's values
proc select_slacks {label} {
    foreach select $::selects {
        set iterm [lindex $select 0]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set line [format "%s: %-26s" $label [get_full_name $pin]]
        foreach scene {slow fast} {
            set setup [lindex [find_timing_paths -through $pin -path_delay max -scene $scene] 0]
            set hold [lindex [find_timing_paths -through $pin -path_delay min -scene $scene] 0]
            append line [format " %s setup %7.3f hold %6.3f" $scene [get_property $setup slack] [get_property $hold slack]]
        }
        puts $line
    }
}
extract_routed
report_scenes "metal eco start"
select_slacks "metal eco start"

# Spare cells that are still free, by cluster
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> cluster role]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
    }
    if {$free} { dict set clusters $cluster $role $inst }
}
puts "metal eco: [dict size $clusters] spare clusters"

# The OR that a cluster can still build: its a21o, or else a nor2 and an inverter, the stronger first
proc or_option {cells} {
    if {[dict exists $cells and_or]} { return [list and_or [dict get $cells and_or]] }
    foreach nor {nor2_a nor2_b} {
        if {![dict exists $cells $nor]} continue
        foreach inv {inv_b inv_a} {
            if {[dict exists $cells $inv]} { return [list $nor [dict get $cells $nor] $inv [dict get $cells $inv]] }
        }
    }
    return {}
}

# Wire from the select's driver through the cluster's OR to the pin
proc or_length {option from to} {
    set point [centre [lindex $option 1]]
    expr {[distance $from $point] + [distance [centre [lindex $option end]] $to]}
}

proc best_or {from to} {
    set best ""
    dict for {cluster cells} $::clusters {
        set option [or_option $cells]
        if {![llength $option]} continue
        set length [or_length $option $from $to]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $cluster $option] }
    }
    if {$best eq ""} { error "no free spare cells for an OR" }
    return $best
}

# Free a spare cell for use and take its inputs off the cluster's tie net
proc use_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        $net setDoNotTouch 0
        touch $net
        $iterm disconnect
    }
}

# Note a net's pins before its first change, so that a net that ends with the same pins keeps its wires
proc touch {net} {
    if {[dict exists $::touched [$net getName]]} return
    dict set ::touched [$net getName] $net
    dict set ::start_pins [$net getName] [pin_names $net]
}

proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# Give a spare cell back: inputs on its cluster's tie net, held again
proc restore_spare {inst} {
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    set tie [[ord::get_db_block] findNet spare_${cluster}_tie_lo]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie }
    }
    $inst setDoNotTouch 1
    puts "metal eco: [$inst getName] given back"
}

# The high output of a cluster's tie cell, which holds an a21o's second AND input, so that the select
# drives one input alone
proc tie_high {cluster} {
    set block [ord::get_db_block]
    set net [$block findNet spare_${cluster}_tie_hi]
    if {$net ne "NULL"} { return $net }
    set tie [$block findInst spare_${cluster}_tie]
    if {$tie eq "NULL"} { error "spare cluster $cluster has no tie cell" }
    $tie setDoNotTouch 0
    set net [odb::dbNet_create $block spare_${cluster}_tie_hi]
    connect_pin $tie HI $net
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    touch $net
    $iterm connect $net
}

# Put an OR of the select and test_mode in front of each select pin, the select with the longest wire
# first, since it has the fewest good clusters. An OR drives its pin directly over at most or_reach of
# wire, and through a buffer of its cluster beyond that, a buf_2 where one is left, so that the buf_4
# stay for test_mode.
set touched {}
set start_pins {}
set sinks {}
set used {}
set order {}
foreach select $selects {
    lassign $select iterm driver
    lappend order [list [lindex [best_or [centre $driver] [centre $iterm]] 0] $select]
}
foreach entry [lsort -integer -decreasing -index 0 $order] {
    lassign [lindex $entry 1] iterm driver
    set macro [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    set select_net [$iterm getNet]
    lassign [best_or [centre $driver] [centre $iterm]] length cluster option
    set cells [lmap {role inst} $option { set inst }]
    foreach {role inst} $option { dict unset clusters $cluster $role }
    set name [string map {. _} [regsub {\.u_macro$} $macro ""]]_${pin}_deselect
    set pin_net [odb::dbNet_create $block $name]
    set or_net $pin_net
    touch $select_net
    touch $pin_net
    $iterm disconnect
    $iterm connect $pin_net

    # Buffer a long wire to the pin
    set last [lindex $option end]
    if {[distance [centre $last] [centre $iterm]] > round($or_reach * $dbu)} {
        set buffer ""
        foreach role {buf_a buf_b} {
            if {[dict exists $clusters $cluster $role]} {
                set buffer [dict get $clusters $cluster $role]
                dict unset clusters $cluster $role
                break
            }
        }
        if {$buffer eq ""} { error "spare cluster $cluster has no buffer left for $macro/$pin" }
        use_spare $buffer
        set or_net [odb::dbNet_create $block ${name}_or]
        connect_pin $buffer A $or_net
        connect_pin $buffer X $pin_net
        lappend cells $buffer
    }

    if {[lindex $option 0] eq "and_or"} {
        set gate [lindex $option 1]
        use_spare $gate
        connect_pin $gate A1 $select_net
        connect_pin $gate A2 [tie_high $cluster]
        connect_pin $gate X $or_net
        lappend sinks [list $gate B1 $cluster]
    } else {
        lassign $option nor_role nor inv_role inv
        use_spare $nor
        use_spare $inv
        set inner [odb::dbNet_create $block ${name}_n]
        connect_pin $nor A $select_net
        connect_pin $nor Y $inner
        connect_pin $inv A $inner
        connect_pin $inv Y $or_net
        lappend sinks [list $nor B $cluster]
    }
    lappend used [list $macro/$pin $cluster [join [lmap cell $cells { $cell getName }] " "]]
    puts [format "metal eco: %s/%s driven by %s through %s, %s um of wire" $macro $pin [[$driver getInst] getName] \
        [join [lmap cell $cells { $cell getName }] ", "] [microns [or_length $option [centre $driver] [centre $iterm]]]]
}

# Wire length between two points around the macros, from a search on a grid of test_mode_grid
set step [expr {round($test_mode_grid * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] - [$die xMin] + $step - 1) / $step}]
set rows [expr {([$die yMax] - [$die yMin] + $step - 1) / $step}]
set blocked [lrepeat [expr {$columns * $rows}] 0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {[$die yMin] + $row * $step + $step / 2}]
        if {$y < [$box yMin] || $y > [$box yMax]} continue
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$die xMin] + $column * $step + $step / 2}]
            if {$x >= [$box xMin] && $x <= [$box xMax]} { lset blocked [expr {$row * $columns + $column}] 1 }
        }
    }
}

proc grid_cell {point} {
    global die step columns rows
    set column [expr {min($columns - 1, max(0, ([lindex $point 0] - [$die xMin]) / $step))}]
    set row [expr {min($rows - 1, max(0, ([lindex $point 1] - [$die yMin]) / $step))}]
    return [expr {$row * $columns + $column}]
}

proc grid_search {start} {
    global columns rows blocked
    set reached [lrepeat [expr {$columns * $rows}] -1]
    lset reached $start 0
    set queue [list $start]
    set head 0
    while {$head < [llength $queue]} {
        set cell [lindex $queue $head]
        incr head
        set next [expr {[lindex $reached $cell] + 1}]
        set column [expr {$cell % $columns}]
        set neighbours {}
        if {$column > 0} { lappend neighbours [expr {$cell - 1}] }
        if {$column < $columns - 1} { lappend neighbours [expr {$cell + 1}] }
        if {$cell >= $columns} { lappend neighbours [expr {$cell - $columns}] }
        if {$cell < ($rows - 1) * $columns} { lappend neighbours [expr {$cell + $columns}] }
        foreach neighbour $neighbours {
            if {[lindex $reached $neighbour] >= 0 || [lindex $blocked $neighbour]} continue
            lset reached $neighbour $next
            lappend queue $neighbour
        }
    }
    return $reached
}

proc path_length {a b} {
    global searches step
    set from [grid_cell $a]
    if {![info exists searches($from)]} { set searches($from) [grid_search $from] }
    set cells [lindex $searches($from) [grid_cell $b]]
    if {$cells < 0} { error "no path around the macros from ([microns [lindex $a 0]], [microns [lindex $a 1]]) um" }
    return [expr {max($cells * $step, [distance $a $b])}]
}

# Carry test_mode from its port to the ORs through a tree of spare buffers, lengths taken around the
# macros. Each OR hangs on a buffer within test_mode_stub of it, shared with the ORs nearby. The port
# drives the free buffer nearest to it, and the tree grows from there to the buffer nearest to it that
# is not yet joined, over free buffers on the way where the distance is longer than a buffer may drive:
# test_mode_net_length of wire in all for a buf_4, and half that for a buf_2.
set port_net [[$block findBTerm test_mode] getNet]
touch $port_net
set source [centre [lindex [[$block findBTerm test_mode] getBPins] 0]]
set budget [expr {round($test_mode_net_length * $dbu)}]
set stub [expr {round($test_mode_stub * $dbu)}]

proc buffer_budget {buffer} {
    expr {[string match *buf_4 [[$buffer getMaster] getName]] ? $::budget : $::budget / 2}
}

# Free buffer nearest to a point and within a length of another, buf_4 before buf_2
proc find_buffer {near within from {closer_than ""}} {
    set best ""
    dict for {cluster cells} $::clusters {
        foreach role {buf_b buf_a} {
            if {![dict exists $cells $role]} continue
            set buffer [dict get $cells $role]
            if {[distance $from [centre $buffer]] > $within || [path_length $from [centre $buffer]] > $within} continue
            set length [path_length $near [centre $buffer]]
            if {$closer_than ne "" && $length >= $closer_than} continue
            if {$role eq "buf_a"} { incr length [expr {$::stub / 2}] }
            if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $cluster $role $buffer] }
        }
    }
    return [lrange $best 1 end]
}

proc take_buffer {found} {
    lassign $found cluster role buffer
    dict unset ::clusters $cluster $role
    use_spare $buffer
    set net [odb::dbNet_create [ord::get_db_block] test_mode_deselect_[dict size $::nodes]]
    connect_pin $buffer X $net
    dict set ::nodes $buffer [list $net 0 ""]
    lappend ::used [list test_mode $cluster [$buffer getName]]
    return $buffer
}

proc spend {node length} {
    lassign [dict get $::nodes $node] net spent parent
    dict set ::nodes $node [list $net [expr {$spent + $length}] $parent]
}

proc join_tree {node parent} {
    lassign [dict get $::nodes $parent] net
    connect_pin $node A $net
    spend $parent [path_length [centre $parent] [centre $node]]
    dict set ::nodes $node [lreplace [dict get $::nodes $node] 2 2 $parent]
    puts [format "metal eco: test_mode buffer %s at (%s, %s) um, driven from %s" [$node getName] \
        [microns [lindex [centre $node] 0]] [microns [lindex [centre $node] 1]] [$parent getName]]
}

# Hang the ORs on local buffers
set nodes {}
set locals {}
foreach sink $sinks {
    lassign $sink gate pin
    set local ""
    foreach buffer $locals {
        lassign [dict get $nodes $buffer] net spent
        set length [path_length [centre $buffer] [centre $gate]]
        if {$length <= $stub && $spent + $length <= [buffer_budget $buffer]} { set local $buffer; break }
    }
    if {$local eq ""} {
        set found [find_buffer [centre $gate] $stub [centre $gate]]
        if {![llength $found]} { error "no free spare buffer within [microns $stub] um of [$gate getName]" }
        set local [take_buffer $found]
        lappend locals $local
    }
    lassign [dict get $nodes $local] net
    connect_pin $gate $pin $net
    spend $local [path_length [centre $local] [centre $gate]]
}

# Grow the tree from the port to every local buffer
set root [take_buffer [find_buffer $source $budget $source]]
connect_pin $root A $port_net
puts [format "metal eco: test_mode buffer %s at (%s, %s) um, driven from the port" [$root getName] \
    [microns [lindex [centre $root] 0]] [microns [lindex [centre $root] 1]]]
set joined [list $root]
set waiting $locals
set tried {}
while {[llength $waiting]} {
    set best ""
    foreach node $joined {
        lassign [dict get $nodes $node] net spent
        if {$spent >= [buffer_budget $node]} continue
        foreach target $waiting {
            if {[dict exists $tried "$node $target"]} continue
            set length [path_length [centre $node] [centre $target]]
            if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $node $target] }
        }
    }
    if {$best eq ""} { error "the test_mode tree reaches no more of [llength $waiting] local buffers" }
    lassign $best length node target
    lassign [dict get $nodes $node] net spent
    if {$spent + $length <= [buffer_budget $node]} {
        join_tree $target $node
        lappend joined $target
        set waiting [lsearch -all -inline -not -exact $waiting $target]
        set tried {}
        continue
    }
    set found [find_buffer [centre $target] [expr {[buffer_budget $node] - $spent}] [centre $node] $length]
    if {![llength $found]} {
        dict set tried "$node $target" 1
        continue
    }
    set repeater [take_buffer $found]
    join_tree $repeater $node
    lappend joined $repeater
    set tried {}
}

# Give back the repeaters that lead nowhere
set pruned 1
while {$pruned} {
    set pruned 0
    foreach node $joined {
        lassign [dict get $nodes $node] net
        if {[llength [$net getITerms]] > 1} continue
        foreach iterm [$node getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { $iterm disconnect }
        }
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        set joined [lsearch -all -inline -not -exact $joined $node]
        set used [lsearch -all -inline -not -index 2 -exact $used [$node getName]]
        restore_spare $node
        set pruned 1
    }
}
puts "metal eco: [llength $joined] spare buffers carry test_mode"

# Hold the spare tie nets against repair again
foreach net [$block getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} { $net setDoNotTouch 1 }
}
puts "metal eco: [llength [concat {*}[lmap entry $used { lindex $entry 2 }]]] spare cells used"
foreach entry $used { puts "metal eco: used [join $entry { }]" }

# Keep the wires of nets that ended with the pins they had
dict for {name pins} $start_pins {
    set net [$block findNet $name]
    if {$net ne "NULL" && [pin_names $net] eq $pins} { dict unset touched $name }
}

# Route the select nets first and as short as their pins allow, since some run from small registers,
# where the router can be asked to
foreach select [expr {[info commands eco_short_net] ne "" ? $selects : {}}] {
    set net [[lindex $select 1] getNet]
    set xs [lmap iterm [$net getITerms] { lindex [centre $iterm] 0 }]
    set ys [lmap iterm [$net getITerms] { lindex [centre $iterm] 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    eco_short_net [$net getName] [microns $span]
}

# Take the wires of the touched nets off and keep the patched layout with every other wire
set start_wire 0
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set start_wire [expr {$start_wire + [$wire getLength]}]
    odb::dbWire_destroy $wire
}
puts "metal eco: [dict size $touched] nets to route again, [microns $start_wire] um of wire on them before"
write_def [file join $layout_dir ${eco_stage}_base.def]
set handle [open [file join $layout_dir ${eco_stage}_nets.txt] w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# Make every other routed net special, with its shapes as special wires, so that the router takes them as
# fixed and routes the touched nets alone; the router otherwise moves neighbours to make way
set held 0
set held_nets {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "metal eco: $held routed nets held as special wiring"

# Route the touched nets, curing antennas by bridges alone where the router can, since a diode is a cell
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
set drc_report [file join $layout_dir reports ${eco_stage}_drc.rpt]
if {[info commands eco_route] ne ""} {
    eco_route $bottom $top $drc_report
} else {
    global_route
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report
}
set markers [detailed_route_num_drvs]
puts "metal eco: detailed route left $markers markers"

# Keep the routes of the touched nets; the held wires stay in the patched layout, and some of their
# patches have no form as special wiring in DEF
foreach net $held_nets {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def [file join $layout_dir ${eco_stage}_routes.def]
if {$markers} { error "the ECO's route left $markers markers" }
