# Extraction of the routed wires for the router's stages
#
# laypnr's own extraction (extract_parasitics, also with set_extraction_version e6c046fa, the engine
# of the sign-off's release) reads 11% less capacitance than the sign-off on the clock trunk's wires,
# which carry a non-default rule of double spacing, and 0.7% less on signal nets: on the layout of
# runs/signoff-06.rst, 1.212 pF against 1.366 pF over the 16 trunk nets. That made the flow's clock
# check read the east branches 0.19 ns early at the slow corner. openroad's extract_parasitics, run
# on the stage's DEF with the same rules and cut resistances, gives the sign-off's values (the same
# 1.366 pF, and 364.991 pF over all signal nets named net*), so it stands in here.
#
# Sourced by extract_corner in flow/common.tcl; defines external_extraction, which writes the SPEF.

proc external_extraction {rules cuts spef} {
    set work [file rootname $spef]
    set def $work.def
    set script $work.tcl
    write_def $def
    set lines {}
    lappend lines [list read_lef $::tech_lef] [list read_lef $::cell_lef]
    foreach lef $::macro_lefs { lappend lines [list read_lef $lef] }
    lappend lines [list read_def $def]
    dict for {layer ohms} $cuts {
        lappend lines [format {[[ord::get_db_tech] findLayer %s] setResistance %s} $layer $ohms]
    }
    lappend lines {define_process_corner -ext_model_index 0 X}
    lappend lines [list extract_parasitics -ext_model_file $rules]
    lappend lines [list write_spef $spef]
    set file [open $script w]
    puts $file [join $lines \n]
    close $file
    file delete -force $spef
    if {[catch {exec openroad -no_init -no_splash -threads 4 -exit $script > $work.log 2>@1} message]} {
        error "extraction of $def failed: $message (see $work.log)"
    }
    if {![file exists $spef] || [file size $spef] == 0} { error "extraction wrote no $spef (see $work.log)" }
    file delete -force $def
    puts "parasitics: $spef extracted by openroad with [file tail $rules]"
}
