# Scan cells and clock domains

proc is_flop_master {name} {
    regexp {^sky130_fd_sc_hd__(df|edf)[a-z]+_[0-9]+$} $name
}

proc is_scan_flop_master {name} {
    regexp {^sky130_fd_sc_hd__(sdf|sedf)[a-z]+_[0-9]+$} $name
}

# Name the scan flop that replaces a flop: the same kind at the nearest drive
proc scan_twin {name approved} {
    if {![regexp {^(sky130_fd_sc_hd__)(df|edf)([a-z]+)_([0-9]+)$} $name -> prefix kind function drive]} {
        return ""
    }
    set candidates [lsearch -all -inline -regexp $approved "^${prefix}s$kind${function}_\[0-9\]+\$"]
    set best ""
    foreach candidate $candidates {
        regexp {_([0-9]+)$} $candidate -> other
        set distance [expr {abs(log($other) - log($drive))}]
        if {$best eq "" || $distance < $best_distance - 1e-9 || (abs($distance - $best_distance) < 1e-9 && $other > $best_drive)} {
            set best $candidate
            set best_distance $distance
            set best_drive $other
        }
    }
    return $best
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no abstract for $name" }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Synchronizer stage of a flop instance: 1, 2 or empty
proc synchronizer_stage {inst_name} {
    if {[regexp {(^|[./])u_stage([12])$} $inst_name -> sep stage]} { return $stage }
    return ""
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
    set seen 0
    while {[incr seen] < 64} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} { set next $found; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}
