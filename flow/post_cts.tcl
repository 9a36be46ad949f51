# Timing repair after the clock tree

source [file join [file dirname [info script]] common.tcl]

stage_banner "timing repair after the clock tree"
open_stage_modes cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
estimate_parasitics -placement
report_scenes "after the tree"

# Repair slew and load, which the gate copies' long enable and test-enable nets break, with the trees of
# scan_en and test_mode timed. The margins and the cut of long wires cover routing and the sign-off's
# extraction: nets that cross the die came out of detailed routing twice as long as estimated and up to
# 1.26 ns slow at the slow corner, and buffering them after routing cost setup.
free_static_ports 1
estimate_parasitics -placement
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin -max_wire_length $design_wire_length
free_static_ports 0
estimate_parasitics -placement

# Keep the buffers of those trees as repaired: timing repair sizes untimed cells down for area, which
# had left chains of clkbuf_1 across the half-spines with slews of 3 ns
set static_cells [static_tree_cells]
foreach inst $static_cells { $inst setDoNotTouch 1 }
puts "scan_en and test_mode trees: [llength $static_cells] buffers kept"
report_scenes "after repair of slew and load"

# Repair setup at both corners, then give back the area of cells that the repair sized up on paths
# with slack to spare; a whole repair alone added a seventh to the cell area and overflowed the band
repair_timing -setup -setup_margin $setup_margin
report_scenes "after setup repair"
puts [format "cell area after setup repair: %.0f um2" [standard_cell_area]]
repair_timing -recover_power $recover_share
report_scenes "after area recovery"
puts [format "cell area after area recovery: %.0f um2" [standard_cell_area]]

# Repair hold in both modes at both corners, and count the area that it adds
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr hold_cells
}
set cell_area [standard_cell_area]
puts [format "hold repair: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (limit %.0f%%)" \
    $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area [expr {100 * $hold_buffer_share}]]
if {$hold_area > $hold_buffer_share * $cell_area} { error "hold buffers take over [expr {100 * $hold_buffer_share}]% of the cell area" }

# Legalize and report
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes "after hold repair"
connect_supplies
save_stage post_cts
