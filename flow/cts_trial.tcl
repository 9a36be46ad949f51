# Trial clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

stage_banner "trial clock tree"
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take each memory clock pin off the tree, noting the registers that capture its read data
set macro_clocks {}
foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
        if {![regexp {^clk([0-9])$} [[$iterm getMTerm] getName]  -> port] || [$iterm getNet] eq "NULL"} continue
        if {[clock_source $iterm] eq ""} continue
        set captures {}
        foreach out [$macro getITerms] {
            if {![string match "dout$port*" [[$out getMTerm] getName]] || [$out getNet] eq "NULL"} continue
            foreach load [[$out getNet] getITerms] {
                if {$load ne $out && [[$load getMTerm] getName] eq "D"} { lappend captures [$load getInst] }
            }
        }
        if {![llength $captures]} {
            puts "[$macro getName]/clk$port clocks no read-data register and stays on the tree"
            continue
        }
        lappend macro_clocks [list $iterm $captures]
        $iterm disconnect
    }
}
puts "memory clock pins taken off the tree: [llength $macro_clocks]"

# Build the tree with the tree builder alone, from inverter pairs, which gave the shortest insertion delay.
# The unit clock gates are copied into each branch that they feed, since one gate per unit left the
# weighting and engine branches hanging from a corner of the west half-spine.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -clone_clock_gates
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each memory clock pin, through one buffer beside it, on the leaf of its latest read-data register,
# so that the memory is clocked after every register that captures its data
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm captures
    set latest ""
    foreach capture $captures {
        set pin [get_pins "[$capture getName]/CLK"]
        set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        if {$latest eq "" || $time > $latest_time} {
            set latest $capture
            set latest_time $time
        }
    }
    set leaf [[$latest findITerm CLK] getNet]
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    incr index
}
estimate_parasitics -placement
puts "memory clock pins hung on their registers' leaves: $index"

# Legalize the tree's cells
detailed_placement
check_placement
connect_supplies
save_stage cts_trial
