# Clock insertion delay and skew

source [file join [file dirname [info script]] .. flow common.tcl]
set stage [setting_from_env CLOCK_STAGE cts_trial]
set corner [setting_from_env CLOCK_CORNER slow]
set clock_name [setting_from_env CLOCK_NAME clk]

# Load the layout at one corner, with propagated clocks
stage_banner "clock $clock_name of $stage at the $corner corner ([dict get $corners $corner])"
open_stage $stage $corner
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Time a routed stage on its extracted wires, an earlier one on estimates from the placement
if {[design_is_routed]} {
    read_spef [extract_corner $corner]
    puts "parasitics: extracted from the routed wires with the $corner corner's rules"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
}

# Arrivals are taken midway between early and late, as the sign-off helper takes them, so the derates cancel
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising arrival of $::clock_name at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Collect the register and macro clock pins on the clock
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins -clock $clock_name] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    dict set sinks [get_full_name $pin] [arrival $pin]
}
set registers [dict size $sinks]
set macro_clock {}
foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "CLOCK" && ![string match clk* [[$iterm getMTerm] getName]]} continue
        set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
        if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
        set time [arrival $pin]
        dict set sinks [get_full_name $pin] $time
        dict set macro_clock [$macro getName] [string range [[$iterm getMTerm] getName] 3 end] $time
    }
}
# Every macro has at least its port-0 clock on the tree; an unused port 1 has its clock tied low
if {$registers == 0 || [dict size $macro_clock] != [macro_count]} {
    error "found $registers registers and [dict size $macro_clock] macros on $clock_name"
}
set times [dict values $sinks]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set skew [expr {$latest - $earliest}]
set slowest [lindex [lsort -real -stride 2 -index 1 -decreasing $sinks] 0]
set fastest [lindex [lsort -real -stride 2 -index 1 $sinks] 0]

# Hold each memory's capture registers ahead of its clock by the on-chip-variation margin
set lines [list [format "%-26s %5s %10s %10s %10s %8s %s" macro port macro_ns capture_ns allowed_ns margin status]]
set late_captures 0
set block [ord::get_db_block]
dict for {name ports} $macro_clock {
    set macro [$block findInst $name]
    dict for {port macro_time} $ports {
        set capture ""
        foreach iterm [$macro getITerms] {
            if {![string match "dout$port*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm || [[$load getMTerm] getName] ne "D"} continue
                set time [arrival [get_pins "[[$load getInst] getName]/CLK"]]
                if {$capture eq "" || $time > $capture} { set capture $time }
            }
        }
        if {$capture eq ""} continue
        set allowed [expr {$macro_time * (1 - $capture_margin)}]
        set status [expr {$capture <= $allowed ? "ok" : "LATE"}]
        if {$capture > $allowed} { incr late_captures }
        lappend lines [format "%-26s %5s %10.3f %10.3f %10.3f %8.3f %s" $name clk$port $macro_time $capture $allowed [expr {$allowed - $capture}] $status]
    }
}

# Write the report and judge it
set summary [format "clock %s at %s: %d registers and %d macro clock pins\ninsertion delay %.3f ns (limit %.2f) at %s\nearliest %.3f ns at %s\nskew %.3f ns (limit %.2f)\ncapture registers later than their macro's clock less %.0f%%: %d" \
    $clock_name $corner $registers [expr {[dict size $sinks] - $registers}] $latest $clock_max_insertion [lindex $slowest 0] \
    $earliest [lindex $fastest 0] $skew $clock_max_skew [expr {100 * $capture_margin}] $late_captures]
set report $layout_dir/reports/clock_${stage}_$corner.rpt
set handle [open $report w]
puts $handle "$summary\n\n[join $lines \n]"
close $handle
puts "$summary\n\n[join $lines \n]"
puts "wrote $report"

set faults {}
if {$latest > $clock_max_insertion} { lappend faults "insertion delay [format %.3f $latest] ns is over $clock_max_insertion" }
if {$skew > $clock_max_skew} { lappend faults "skew [format %.3f $skew] ns is over $clock_max_skew" }
if {$late_captures} { lappend faults "$late_captures memory ports have capture registers clocked too late" }
# A tree stage before routing is only reported: the ECO stage evens out the routed tree's ends, and the
# limits are judged on the routed layout
if {[llength $faults] && [setting_from_env CLOCK_JUDGE limits] eq "report"} {
    puts "REPORT: [join $faults {; }], on estimates before routing; the routed layout is judged"
    exit 0
}
if {[llength $faults]} {
    puts "FAIL: [join $faults {; }]"
    exit 1
}
puts "PASS: clock $clock_name at $corner"
