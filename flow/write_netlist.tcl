# Netlist of a saved stage

# Read the stage and write its netlist beside it. With NETLIST_PHYSICAL=0 the fill, decap and tap
# cells are left out, as in the netlist of the finished layout.
set stage_db $::env(LAYOUT_DIR)/$::env(STAGE).odb
read_db $stage_db
set physical {}
if {[info exists ::env(NETLIST_PHYSICAL)] && $::env(NETLIST_PHYSICAL) eq "0"} {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match *decap* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $physical $::env(LAYOUT_DIR)/$::env(STAGE).v
puts "netlist: wrote $::env(LAYOUT_DIR)/$::env(STAGE).v without [llength $physical] kinds of fill, decap and tap cells"
