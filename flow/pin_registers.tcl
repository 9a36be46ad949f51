# Memory pin registers

# Every read-data bit is registered right at its macro pin, since dout may drive only 27.56 fF, and the
# address, control and write-data registers stand beside their pins for the pins' slew. The placer
# would pull them toward their logic, so they are put in rows beside the pins and held while it runs.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_step [$site getHeight]
set site_step [$site getWidth]
set halo [expr {round($macro_halo * $dbu)}]
set rows_deep 10

# The one register on a macro pin's net, its own scan input aside
proc pin_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set others {}
    foreach other [$net getITerms] {
        if {$other ne $iterm} { lappend others $other }
    }
    if {![llength $others] || [llength [$net getBTerms]]} { return "" }
    set inst [[lindex $others 0] getInst]
    foreach other $others {
        if {[$other getInst] ne $inst} { return "" }
    }
    set other [lindex [lsearch -all -inline -not [lmap o $others { expr {[[$o getMTerm] getName] eq "SCD" ? "" : $o} }] ""] 0]
    if {$other eq ""} { return "" }
    if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} { return "" }
    set pin [[$other getMTerm] getName]
    if {[$iterm isOutputSignal] && $pin eq "D"} { return $inst }
    if {[$iterm isInputSignal] && $pin eq "Q"} { return $inst }
    return ""
}

# Sort each macro's pin registers by the face that their pin is on
set faces {}
foreach macro [macro_instances] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set register [pin_register $iterm]
        if {$register eq ""} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set side [lindex [lsort -integer -index 1 [list [list W [expr {$x - [$box xMin]}]] [list E [expr {[$box xMax] - $x}]] \
            [list S [expr {$y - [$box yMin]}]] [list N [expr {[$box yMax] - $y}]]]] 0 0]
        dict lappend faces [list $macro $side] [list $register [expr {$side in {N S} ? $x : $y}]]
    }
}

# Fill rows outward from each face, each register as near its pin as the rows allow
set pin_registers {}
dict for {face entries} $faces {
    lassign $face macro side
    set box [$macro getBBox]
    set used {}
    foreach entry [lsort -integer -index 1 $entries] {
        lassign $entry register along
        set width [[$register getMaster] getWidth]
        if {$side in {N S}} {
            set want [expr {$along - $width / 2}]
            set placed 0
            for {set row 0} {$row < $rows_deep && !$placed} {incr row} {
                if {$side eq "N"} {
                    set y [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row_step - 1) / $row_step + $row) * $row_step}]
                } else {
                    set y [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row_step - 1 - $row) * $row_step}]
                }
                set free [expr {[dict exists $used $row] ? [dict get $used $row] : [$core xMin]}]
                set x [expr {max($want, $free)}]
                set x [expr {[$core xMin] + (($x - [$core xMin] + $site_step - 1) / $site_step) * $site_step}]
                if {$x - $want <= 2 * $width || $row == $rows_deep - 1} {
                    dict set used $row [expr {$x + $width}]
                    set placed 1
                }
            }
        } else {
            set row [expr {round(double($along - [$core yMin]) / $row_step - 0.5)}]
            set y [expr {[$core yMin] + $row * $row_step}]
            if {$side eq "E"} {
                set start [expr {[$core xMin] + (([$box xMax] + $halo - [$core xMin] + $site_step - 1) / $site_step) * $site_step}]
                set x [expr {[dict exists $used $row] ? [dict get $used $row] : $start}]
                dict set used $row [expr {$x + $width}]
            } else {
                set start [expr {[$core xMin] + (([$box xMin] - $halo - [$core xMin]) / $site_step) * $site_step}]
                set edge [expr {[dict exists $used $row] ? [dict get $used $row] : $start}]
                set x [expr {[$core xMin] + (($edge - $width - [$core xMin]) / $site_step) * $site_step}]
                dict set used $row $x
            }
        }
        $register setOrient [expr {(($y - [$core yMin]) / $row_step) % 2 ? "MX" : "R0"}]
        $register setLocation $x $y
        $register setPlacementStatus LOCKED
        lappend pin_registers $register
    }
}
puts "pin registers: [llength $pin_registers] placed beside their memory pins"
