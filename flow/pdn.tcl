# Power grid

source [file join [file dirname [info script]] common.tcl]

stage_banner "power grid"
open_stage floorplan
connect_supplies
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# Keep met4 straps out of each channel in front of a memory's signal pins, which are reached on met4 from
# the channel; the rails there are fed from the straps beyond the pin span
set margin [expr {round(($strap4_width + 2.0) * $dbu)}]
set keepouts {}
foreach macro [macro_instances] {
    set box [$macro getBBox]
    foreach face {N S} {
        set xs {}
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            set on_face [expr {$face eq "N" ? [$pin yMax] >= [$box yMax] - 10 : [$pin yMin] <= [$box yMin] + 10}]
            if {$on_face} { lappend xs [$pin xMin] [$pin xMax] }
        }
        if {![llength $xs]} continue
        set y0 [$core yMin]
        set y1 [$core yMax]
        foreach other [macro_instances] {
            set them [$other getBBox]
            if {$other eq $macro || [$them xMax] <= [$box xMin] || [$them xMin] >= [$box xMax]} continue
            if {$face eq "N" && [$them yMin] >= [$box yMax]} { set y1 [expr {min($y1, [$them yMin])}] }
            if {$face eq "S" && [$them yMax] <= [$box yMin]} { set y0 [expr {max($y0, [$them yMax])}] }
        }
        if {$face eq "N"} { set y0 [$box yMax] } else { set y1 [$box yMin] }
        set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
        set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
        lappend keepouts [create_obstruction -region [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] -layer met4]
    }
}
puts "met4 straps kept clear of [llength $keepouts] pin spans"

# Lay rails, met4 straps over the cell rows and met5 straps across the die on the chip's grid
# Strap offsets count to the strap's centre line from the core's corner.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch \
    -offset [expr {$strap5_first - $core_y0}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the memories' met4 rings to the met5 straps that cross them
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}
pdngen
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# Check the met5 straps against the chip's grid
set straps 0
foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            set centre [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            set width [expr {double([$wire yMax] - [$wire yMin]) / $dbu}]
            set off [expr {fmod($centre - $strap5_first, $strap5_pitch / 2)}]
            if {abs($width - $strap5_width) > 1e-3 || (abs($off) > 1e-3 && abs($off - $strap5_pitch / 2) > 1e-3)} {
                error "met5 strap of $net at y = $centre um, $width um wide, is off the chip's grid"
            }
            incr straps
        }
    }
}
if {$straps == 0} { error "no met5 straps were made" }
puts "met5: $straps straps, centres at $strap5_first + n * [expr {$strap5_pitch / 2}] um"

# Check that each supply reaches every cell and macro
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

save_stage pdn
