# Scan chain order and tracing

# Position along a Hilbert curve over an n by n grid, n a power of two
proc hilbert_index {n x y} {
    set d 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $d
}

proc is_buffer_master {name} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_[0-9]+$} $name
}

proc is_lockup {inst} {
    string match *dlxtn* [[$inst getMaster] getName]
}

# The scan successor of a net: a scan flop's SCD, a lock-up latch's D or a scan_out port, through buffers
proc scan_successor {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" && [is_scan_flop_master $master]} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [is_lockup $inst]} {
                lappend found [list latch $inst]
            } elseif {[is_buffer_master $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

# Follow each chain from scan_in[i]; returns {index {elements} end} per chain, elements as {kind inst}
proc trace_scan_chains {count} {
    set block [ord::get_db_block]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        set port [$block findBTerm "scan_in\[$i\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_in\[$i\] is missing or unconnected" }
        set net [$port getNet]
        set elements {}
        set end ""
        while {1} {
            set next [scan_successor $net]
            if {[llength $next] != 1} {
                error "chain $i: [llength $next] scan successors after [llength $elements] elements"
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} { set end $object; break }
            lappend elements [list $kind $object]
            if {[llength $elements] > 1000000} { error "chain $i does not end" }
            set out [$object findITerm Q]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} { error "chain $i stops at [$object getName]" }
            set net [$out getNet]
        }
        lappend chains [list $i $elements $end]
    }
    return $chains
}
