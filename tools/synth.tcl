# Synthesis of mtse with gatesyn

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner first, since it sets the units, and the SRAM views last
read_liberty $::env(SYNTH_CELL_LIB)
foreach library $::env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# Bar cells outside the approved list
set handle [open $::env(SYNTH_DONT_USE)]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $dont_use] == 0} {
  error "synth: $::env(SYNTH_DONT_USE) is empty"
}
set_dont_use $dont_use

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by unit while optimising across the unit borders
set_keep_hierarchy -all -across

# Read the design
set options {}
foreach folder $::env(SYNTH_INCLUDE) {
  lappend options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
  lappend options -define $define
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$::env(SYNTH_FILES)
link_design

# Record the units, the instances at the top level
set units {}
foreach cell [get_cells -filter "is_hierarchical == true" *] {
  lappend units [get_full_name $cell]
}

# Keep the instantiated clock gates, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth: [llength $units] units, [llength $gates] clock gates"

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep room for what layout loses on top of the constraints' own 5% derates: the tool keeps no margin
# of its own, and its manual reports that a late derate 5% over the layout's met more clocks in
# layouts for about 1% of area. Without it the reciprocal's first stage was built with ripple adders
# that the estimate thought fast enough, and placement found it 1.37 ns short.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Synthesize, with the stages that guide the equivalence check
synthesize -stages $out/stages
write_netlist -flat -paths $out/mtse.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt

# Count the cells of the netlist by unit and type
set handle [open $out/mtse.v]
set netlist [read $handle]
close $handle
set by_unit {}
set by_type {}
foreach {line type name} [regexp -all -inline -line {^\s*(sky130_\w+)\s+\\?(\S+)\s*\(} $netlist] {
  set unit "(top level)"
  foreach candidate $units {
    if {[string first "$candidate." $name] == 0} {
      set unit $candidate
      break
    }
  }
  dict incr by_unit $unit
  dict incr by_type $type
}
if {[dict size $by_type] == 0} {
  error "synth: no cells found in $out/mtse.v"
}

set handle [open $out/cells_by_unit.txt w]
puts $handle [format "%-32s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $by_unit]] {
  puts $handle [format "%-32s %8d" $unit [dict get $by_unit $unit]]
  incr total [dict get $by_unit $unit]
}
puts $handle [format "%-32s %8d" total $total]
close $handle
puts "synth: $total cells, by unit in $out/cells_by_unit.txt"

# Count every flop at the area of its scan twin (dfxtp_1 as sdfxtp_1, edfxtp_1 as sedfxtp_1)
set plain 0.0
set scanned 0.0
set macros 0.0
set flops {}
dict for {type count} $by_type {
  set area [get_property [get_lib_cells */$type] area]
  if {[string match sky130_sram_* $type]} {
    set macros [expr {$macros + $count * $area}]
    continue
  }
  set plain [expr {$plain + $count * $area}]
  if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $type -> base]} {
    set twin sky130_fd_sc_hd__s$base
    if {[llength [get_lib_cells -quiet */$twin]] == 0} {
      error "synth: $type has no scan twin $twin"
    }
    set twin_area [get_property [get_lib_cells */$twin] area]
    dict set flops $type [list $count $twin $area $twin_area]
    set area $twin_area
  }
  set scanned [expr {$scanned + $count * $area}]
}

set handle [open $out/area.txt w]
puts $handle [format "%-44s %12.1f um2" "standard cells, flops at scan area" $scanned]
puts $handle [format "%-44s %12.1f um2" "standard cells as synthesized" $plain]
puts $handle [format "%-44s %12.1f um2" "macros" $macros]
puts $handle ""
puts $handle [format "%-28s %7s  %-28s %9s %9s" flop count "scan twin" area "twin area"]
foreach type [lsort [dict keys $flops]] {
  lassign [dict get $flops $type] count twin area twin_area
  puts $handle [format "%-28s %7d  %-28s %9.3f %9.3f" $type $count $twin $area $twin_area]
}
close $handle
puts [format "synth: standard-cell area %.1f um2 with flops at scan area, in %s" $scanned $out/area.txt]
