# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

stage_banner "scan stitching"
open_stage global_place
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set grid 1024

# Sort the scan flops by clock domain; a synchronizer's two stages stay together, first stage first
set units {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_scan_flop_master $master] || [is_spare $inst]} continue
    incr flop_count
    set stage [synchronizer_stage [$inst getName]]
    if {$stage == 2} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} { error "[$inst getName] has no clock from a port" }
    set domain $source[expr {[regexp {_sdf[a-z]*n_} $master] ? "_fall" : ""}]
    set members [list $inst]
    if {$stage == 1} {
        set partner [$block findInst [regsub {u_stage1$} [$inst getName] u_stage2]]
        if {$partner eq "NULL"} { error "[$inst getName] has no second stage" }
        if {[[$inst findITerm Q] getNet] ne [[$partner findITerm D] getNet]} { error "[$inst getName] does not feed its second stage" }
        lappend members $partner
    }
    lassign [$inst getLocation] x y
    set key [hilbert_index $grid [expr {min($grid - 1, $x * $grid / [$die dx])}] [expr {min($grid - 1, $y * $grid / [$die dy])}]]
    dict lappend units $domain [list $key $members [expr {$stage == 1}]]
}
set domains [lsort -command {apply {{a b} { expr {[llength [dict get $::units $b]] - [llength [dict get $::units $a]]}}}} [dict keys $units]]
set order {}
foreach domain $domains {
    foreach unit [lsort -integer -index 0 [dict get $units $domain]] { lappend order [list $domain {*}[lrange $unit 1 2]] }
    puts "domain $domain: [llength [dict get $units $domain]] scan units"
}

# Cut the order into chains of equal flop count, never inside a synchronizer
set chains {}
set chain {}
set filled 0
set index 0
foreach unit $order {
    lassign $unit domain members synchronizer
    set target [expr {round(double($flop_count) * ($index + 1) / $scan_chains)}]
    if {$filled >= $target && $index < $scan_chains - 1} {
        lappend chains $chain
        set chain {}
        incr index
    }
    lappend chain $unit
    incr filled [llength $members]
}
lappend chains $chain
if {[llength $chains] != $scan_chains} { error "made [llength $chains] chains, not $scan_chains" }

# Run each chain from the end nearer its scan_in pin to the end nearer its scan_out pin
proc distance {inst port} {
    lassign [$inst getLocation] x y
    set box [$port getBBox]
    expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}
set index 0
set chains [lmap chain $chains {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set head [lindex $chain 0 1 0]
    set tail [lindex $chain end 1 0]
    incr index
    if {[distance $tail $in_port] + [distance $head $out_port] < [distance $head $in_port] + [distance $tail $out_port]} {
        set chain [lreverse $chain]
    }
    set chain
}]

# Keep synchronizers off the ends of each chain, swapping in the nearest other flop of the same domain
proc swap_end {chain position step} {
    if {![lindex $chain $position 2]} { return $chain }
    set other $position
    while {[lindex $chain $other 2]} {
        incr other $step
        if {$other < 0 || $other >= [llength $chain] || [lindex $chain $other 0] ne [lindex $chain $position 0]} {
            error "no flop to end a chain on beside [[lindex $chain $position 1 0] getName]"
        }
    }
    set moved [lindex $chain $other]
    lset chain $other [lindex $chain $position]
    lset chain $position $moved
    return $chain
}
set chains [lmap chain $chains { swap_end [swap_end $chain 0 1] [expr {[llength $chain] - 1}] -1 }]

# Drive a port's net from a new buffer, or return the buffer chain's constant input
proc port_input_pin {port} {
    set net [$port getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![is_buffer_master [[[$driver getInst] getMaster] getName]]} { return "" }
        set input [[$driver getInst] findITerm A]
        set upstream [$input getNet]
        set source ""
        foreach iterm [$upstream getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        if {$source eq "" || [[[$source getInst] getMaster] getName] eq $::tie_cell} { return $input }
        set net $upstream
    }
}

# A place in the core just inside a port
proc port_place {port} {
    set box [$port getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2720)}]
    return [list $x $y]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "cannot make net $name" }
    return $net
}

proc new_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "cannot make $name" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Connect a pin, also to or from a net held against buffering
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set held {}
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            lappend held $other
            $other setDoNotTouch 0
        }
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach other $held { $other setDoNotTouch 1 }
}

# Wire each chain from scan_in[i] to scan_out[i], with a lock-up latch where the clock domain changes
set latches 0
set index 0
foreach chain $chains {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan ports of chain $index are missing" }
    lassign [port_place $in_port] x y
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [new_net "scan_in\[$index\]"]
        $in_port connect $in_net
    }
    set buffer [new_cell $port_buffer scan_in_buffer_$index $x $y]
    join_pin $buffer A $in_net
    set previous_net [new_net scan_in_$index]
    join_pin $buffer X $previous_net
    set previous_domain [lindex $chain 0 0]
    set previous_flop ""
    set count 0
    foreach unit $chain {
        lassign $unit domain members
        foreach flop $members {
            if {$domain ne $previous_domain} {
                lassign [$flop getLocation] x y
                set latch [new_cell $lockup_cell scan_lockup_${index}_$latches $x $y]
                join_pin $latch D $previous_net
                join_pin $latch GATE_N [[$previous_flop findITerm CLK] getNet]
                set previous_net [new_net scan_lockup_${index}_${latches}_q]
                join_pin $latch Q $previous_net
                incr latches
                set previous_domain $domain
            }
            join_pin $flop SCD $previous_net
            set previous_net [[$flop findITerm Q] getNet]
            set previous_flop $flop
            incr count
        }
    }
    set input [port_input_pin $out_port]
    if {$input eq ""} {
        lassign [port_place $out_port] x y
        set buffer [new_cell $port_buffer scan_out_buffer_$index $x $y]
        set out_net [$out_port getNet]
        $out_port disconnect
        join_pin $buffer A $previous_net
        set out_net [new_net scan_out_$index]
        join_pin $buffer X $out_net
        $out_port connect $out_net
    } else {
        $input disconnect
        $input connect $previous_net
    }
    puts [format "chain %d: %d flops from %s to %s" $index $count [[lindex $chain 0 1 0] getName] [$previous_flop getName]]
    incr index
}
puts "lock-up latches: $latches"

# Remove tie cells that now drive nothing
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_cell} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
    }
}

# Trace the chains back from the ports and hold them to the plan
set traced [trace_scan_chains $scan_chains]
set lengths {}
foreach chain $traced {
    lassign $chain index elements end
    set flops [lmap element $elements { if {[lindex $element 0] ne "flop"} continue; lindex $element 1 }]
    lappend lengths [llength $flops]
    foreach position {0 end} {
        if {[synchronizer_stage [[lindex $flops $position] getName]] ne ""} {
            error "chain $index ends on synchronizer [[lindex $flops $position] getName]"
        }
    }
    if {$end ne "scan_out\[$index\]"} { error "chain $index ends at $end" }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "chains: $lengths flops, [tcl::mathop::+ {*}$lengths] of $flop_count"
if {[tcl::mathop::+ {*}$lengths] != $flop_count} { error "the chains hold [tcl::mathop::+ {*}$lengths] of $flop_count scan flops" }
if {$longest - $shortest > $scan_balance * $longest} { error "chains of $shortest to $longest flops are not balanced within 1%" }

connect_supplies
check_constraints
save_stage scan_stitch
