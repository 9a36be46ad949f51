# Placement reports

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] regions.tcl]

stage_banner "placement reports"
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reports $layout_dir/reports

proc write_report {name text} {
    set handle [open $::reports/$name w]
    puts -nonewline $handle $text
    close $handle
    puts "wrote $::reports/$name"
}

# Report setup in func at the slow corner
set wns [worst_slack -max]
set tns [total_negative_slack -max]
with_output_to_variable endpoints {
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end -digits 3
}
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -slack_max 0 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}
write_report place_setup.rpt [format "worst slack %.3f ns, total negative slack %.3f ns\n\n%s\n%s" $wns $tns $endpoints $paths]

# Report the load on every read-data pin against the macro's limit
set lines [list [format "%-34s %-34s %9s %9s %10s %s" pin register load_fF limit_fF distance_um status]]
set worst_load 0.0
set over 0
foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] < 2} continue
        with_output_to_variable text { report_net -digits 5 [$net getName] }
        if {![regexp {Total capacitance:\s*[0-9.]+-?([0-9.]*)} $text -> load] || $load eq ""} {
            if {![regexp {Total capacitance:\s*([0-9.]+)} $text -> load]} { error "no capacitance for [$net getName]" }
        }
        set register "-"
        set distance 0.0
        set pin [$iterm getBBox]
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set register [[$other getInst] getName]
            set box [[$other getInst] getBBox]
            set distance [expr {max($distance, (abs(([$box xMin] + [$box xMax]) / 2.0 - ([$pin xMin] + [$pin xMax]) / 2.0) + abs(([$box yMin] + [$box yMax]) / 2.0 - ([$pin yMin] + [$pin yMax]) / 2.0)) / $dbu)}]
        }
        set status [expr {$load > $dout_max_capacitance ? "OVER" : "ok"}]
        if {$load > $dout_max_capacitance} { incr over }
        set worst_load [expr {max($worst_load, $load)}]
        lappend lines [format "%-34s %-34s %9.2f %9.2f %10.1f %s" "[$macro getName]/[[$iterm getMTerm] getName]" $register \
            [expr {1000 * $load}] [expr {1000 * $dout_max_capacitance}] $distance $status]
    }
}
write_report place_dout_load.rpt "[join $lines \n]\n"

# Report each region's density against its target
set lines [list [format "%-22s %8s %8s %s" region density target status]]
set densities [region_densities [layout_regions]]
foreach region [layout_regions] {
    lassign $region kind name
    set density [dict get $densities $name]
    set target [dict get $region_density $kind]
    lappend lines [format "%-22s %8.3f %8.2f %s" $name $density $target [expr {$density > $target ? "OVER" : "ok"}]]
}
write_report place_density.rpt "[join $lines \n]\n"

# Report the cell area and the spares apart
set spare_count 0
foreach inst [$block getInsts] { if {[is_spare $inst]} { incr spare_count } }
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set free [expr {$free - double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area [standard_cell_area]

set summary [format "setup (func, ss_100C_1v60): worst slack %.3f ns, total negative slack %.3f ns\nread data: worst load %.2f fF against %.2f fF, %d pins over\ncells: %.0f um2, %.2f%% of the free core area, taps and spares left out\nspares: %d cells, %.0f um2, %.2f%% of the cell area\n" \
    $wns $tns [expr {1000 * $worst_load}] [expr {1000 * $dout_max_capacitance}] $over \
    $cell_area [expr {100 * $cell_area / $free}] $spare_count [spare_cell_area] [expr {100 * [spare_cell_area] / $cell_area}]]
write_report place_summary.txt $summary
puts $summary
puts [join $lines \n]
