#!/usr/bin/env tclsh
# Floorplan check on faulty layouts

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set layout_dir [expr {[info exists env(LAYOUT_DIR)] && $env(LAYOUT_DIR) ne "" ? $env(LAYOUT_DIR) : "build/layout"}]
set floorplan_def $layout_dir/floorplan.def
set placed_def $layout_dir/place.def
set work [expr {[info exists env(FAULTS_DIR)] && $env(FAULTS_DIR) ne "" ? $env(FAULTS_DIR) : "$layout_dir/check_faults"}]
foreach file [list $floorplan_def $placed_def] {
    if {![file readable $file]} {
        puts "FAIL: $file is missing; make place first"
        exit 1
    }
}
file mkdir $work

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Run the check on a placed layout; return its exit code and output
proc run_check {def {script scripts/check_floorplan.tcl}} {
    global env floorplan_def
    set env(FLOORPLAN_DEF) $floorplan_def
    set env(PLACED_DEF) $def
    set code [catch {exec openroad -no_init -exit $script 2>@1} output options]
    if {$code && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        puts "FAIL: the check did not run: $output"
        exit 1
    }
    return [list [expr {$code ? [lindex [dict get $options -errorcode] 2] : 0}] $output]
}

set passed 0
set failed 0
proc expect {name def code pattern {script scripts/check_floorplan.tcl}} {
    global passed failed
    puts "case $name"
    lassign [run_check $def $script] got output
    if {$got == $code && [regexp -- $pattern $output]} {
        puts "  passed: exit $got"
        incr passed
    } else {
        puts "  failed: exit $got, expected $code and /$pattern/"
        puts [join [lsearch -all -inline -regexp [split $output \n] {^(FAIL|ok|check_floorplan|Error)}] \n]
        incr failed
    }
}

set text [read_file $placed_def]

# Move the clock pin to the die's west end
if {![regexp {(\n\s*- clk \+ NET clk [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)} $text whole head x y tail]} {
    puts "FAIL: no clk pin in $placed_def"
    exit 1
}
set moved [string map [list $whole "$head[expr {$x / 100}] $y$tail"] $text]
write_file $work/pin_moved.def $moved

# Swap the places of two pins
proc swap_pins {text first second} {
    set places {}
    foreach pin [list $first $second] {
        if {![regexp "(\\n\\s*- $pin \\+ NET $pin \[^;\]*?\\+ (?:FIXED|PLACED) \\( )(-?\\d+ -?\\d+)( \\) \\w+ ;)" $text whole head place tail]} {
            puts "FAIL: no $pin pin in the placed layout"
            exit 1
        }
        lappend places $whole $head $place $tail
    }
    lassign $places first_whole first_head first_place first_tail second_whole second_head second_place second_tail
    string map [list $first_whole $first_head$second_place$first_tail $second_whole $second_head$first_place$second_tail] $text
}
write_file $work/pins_swapped.def [swap_pins $text spec_valid spec_ready]
write_file $work/groups_swapped.def [swap_pins $text cfg_ack test_mode]

# Give the flow a pin order of its own, in a copy of the check and the flow's scripts
file delete -force $work/tree
file mkdir $work/tree/scripts
file copy flow $work/tree/flow
file copy scripts/check_floorplan.tcl $work/tree/scripts/
set settings [read_file $work/tree/flow/settings.tcl]
if {![regsub {(\n\s*)clk rst_n(\s*\n)} $settings {\1rst_n clk\2} settings]} {
    puts "FAIL: no 'clk rst_n' in the flow's pin order"
    exit 1
}
write_file $work/tree/flow/settings.tcl $settings

# Lower the utilization ceiling below the layout's, in a second copy
file delete -force $work/ceiling
file mkdir $work/ceiling/scripts
file copy flow $work/ceiling/flow
file copy scripts/check_floorplan.tcl $work/ceiling/scripts/
set settings [read_file $work/ceiling/flow/settings.tcl]
if {![regsub {(\n)set utilization_ceiling [0-9.]+} $settings {\1set utilization_ceiling 0.40} settings]} {
    puts "FAIL: no utilization_ceiling in the flow's settings"
    exit 1
}
write_file $work/ceiling/flow/settings.tcl $settings

# Turn an eigenspectrum memory's data pins away from its channel
if {![regexp {(\n\s*- u_eigen_ram0[./]u_macro sky130_sram_\S+ \+ FIXED \( -?\d+ -?\d+ \) )(\w+)( ;)} $text whole head orient tail]} {
    puts "FAIL: no u_eigen_ram0 macro in $placed_def"
    exit 1
}
set flipped_orient [dict get {N FS FS N S FN FN S} $orient]
write_file $work/macro_flipped.def [string map [list $whole "$head$flipped_orient$tail"] $text]

expect "placed layout as built" $placed_def 0 {check_floorplan: all checks passed}
expect "clock pin moved west" $work/pin_moved.def 1 {FAIL: port clk stands west of|FAIL: clk is not at the die's centre line}
expect "memory flipped" $work/macro_flipped.def 1 {FAIL: u_eigen_ram0 turns its data pins}
expect "two spectrum pins swapped" $work/pins_swapped.def 1 {FAIL: port spec_ready stands west of spec_valid in spectrum}
expect "register port and scan swapped at their border" $work/groups_swapped.def 1 \
    {FAIL: port test_mode stands west of cfg_ack, so scan does not follow register port}
expect "flow's pin order unlike the specification's" $placed_def 1 \
    {FAIL: the flow's pin order differs from the specification's at position 34: rst_n, not clk} $work/tree/scripts/check_floorplan.tcl

expect "utilization over the ceiling" $placed_def 1 {FAIL: utilization [0-9.]+% at the floorplan} \
    $work/ceiling/scripts/check_floorplan.tcl

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
