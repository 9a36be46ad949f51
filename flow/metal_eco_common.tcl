# Metal-only ECO: shared procedures and settings

source [file join [file dirname [info script]] common.tcl]

# Load a database by its path, or with an empty path the design already read, timed as open_stage_modes
# times a stage. The ECO reads the release 1.0 database and its own spliced DEF, neither of which is a
# stage of this folder's flow.
proc open_design_modes {database} {
    global corners
    if {$database ne ""} { read_db $database }
    read_timing_views {slow fast}
    set ::clock_tree_built 1
    set_mode func
    read_constraints
    set macro_names [lsort -unique [lmap lib [get_libs sky130_sram_*] { get_name $lib }]]
    set_mode shift
    foreach role {slow fast} {
        define_scene shift_$role -mode shift -liberty [list sky130_fd_sc_hd__[dict get $corners $role] {*}$macro_names]
    }
    read_constraints $::shift_sdc_file
    set_mode func
    uplevel #0 [list source $::rc_file]
    restrict_cells
    pad_cells
}

# Longest wire that a spare OR drives to a select pin; wire that a spare buf_4 drives on the test_mode
# net in all (a buf_2 half that), and to an OR; grid on which lengths around the macros are measured
set or_reach 75
set test_mode_net_length 400
set test_mode_stub 200
set test_mode_grid 10
