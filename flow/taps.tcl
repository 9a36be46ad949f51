# Tap cells

source [file join [file dirname [info script]] common.tcl]

stage_banner "taps"
open_stage pdn

# Drop row stacks lower than a tap's reach beside the macros, which would get no taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_height $row_min_height
connect_supplies
check_macros

save_stage taps
