# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

stage_banner "scan flop swap"
open_stage taps
set approved [read_list $cells_dir/approved.txt]
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} { error "port scan_en is missing or unconnected" }
set enable_net [$enable_port getNet]

# Collect the flops first, since the swap changes the instance list
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_flop_master $name]} { lappend flops $inst }
}

# Replace each flop by its scan twin under the same name and nets, scan enable on scan_en
# Each scan input loops back from its own output until the chains are stitched, so that no data pin is open.
set swapped {}
foreach inst $flops {
    set name [$inst getName]
    set twin [scan_twin [[$inst getMaster] getName] $approved]
    if {$twin eq ""} { error "no approved scan flop for [[$inst getMaster] getName] ($name)" }
    set master [[ord::get_db] findMaster $twin]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    if {![dict exists $nets Q]} { error "$name drives nothing from Q" }
    set held [lsearch -all -inline -not [lmap {pin net} $nets { expr {[$net isDoNotTouch] ? $net : ""} }] ""]
    foreach net $held { $net setDoNotTouch 0 }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        set iterm [$scan_flop findITerm $pin]
        if {$iterm eq "NULL"} { error "$twin has no pin $pin for $name" }
        $iterm connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    foreach net $held { $net setDoNotTouch 1 }
    dict incr swapped $twin
}
dict for {twin count} $swapped { puts [format "  %-28s %6d" $twin $count] }
puts "swapped [llength $flops] flops for scan flops"

connect_supplies
check_macros
save_stage scan_swap
