# Layout settings

# Inputs and outputs
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set netlist_file [setting_from_env NETLIST build/synth/mtse.v]
set area_report [setting_from_env AREA_REPORT build/synth/area.txt]
set sdc_file [setting_from_env SDC_FILE constraints/func.sdc]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE constraints/shift.sdc]
set views_dir [setting_from_env VIEWS_DIR build/views]
set cells_dir [setting_from_env CELLS_DIR build/cells]
set layout_dir [setting_from_env LAYOUT_DIR build/layout]
set thread_count [setting_from_env THREADS 8]
set top_module mtse

# Kit
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
# The platform's cell LEF, run-time copy with the bare li1 port of the sdfstp cells' SET_B made an
# obstruction (scripts/make_views.py)
set cell_lef $views_dir/sky130_fd_sc_hd_merged.lef
set macro_lefs [lsort [glob -nocomplain $views_dir/sky130_sram_*.lef]]
set macro_libs [lsort [glob -nocomplain $views_dir/sky130_sram_*_TT_1p8V_25C.lib]]
set rc_file [file join [file dirname [info script]] wire_rc.tcl]
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set site_name unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}

# Floorplan
set standard_cell_utilization 0.46
set utilization_tolerance 0.01
# The speed grade's pipeline registers may fill the frozen outline up to 48%
set utilization_ceiling 0.48
set aspect_ratio 1.6
# Outline at RTL freeze (commit 6d53546): 411,543.5 um2 of cells with flops at scan area. The RTL
# of commit 50e721d gives 413,128.7 um2, 46.12% of it.
set frozen_core {2253.54 1408.96}
set core_margin {10.88 10.88 18.40 18.40}
set channel_min 40.0
set band_min 40.0
set spine_min 40.0
set macro_grid_pitch 6.9
set macro_grid_offset 0.8
set channel_mouth_depth 30.0
set macro_halo 4.0
set row_min_height 14

# Memory columns from north to south: wrapper instance and the side its port-0 data face
set macro_columns {
    west   {u_capture_ram0 north u_eigen_ram0 north u_eigen_ram1 north}
    centre {u_capture_ram1 north u_fft_bank0 north u_fft_bank1 south}
    east   {u_taper_ram north u_eigen_ram2 north u_eigen_ram3 north}
}
set macro_channel_below {west 0 centre 1 east 0}
# Grid steps by which a memory sits below the even spread of its column, widening the channel above it.
# The channel above u_fft_bank0 carries the routes between the half-spines besides the bank's port-0
# registers. At 57.90 um the first detailed route left 72 pins over the slew limit, on nets taken round
# it; at 64.80 um 13, and at 71.70 um, two steps down, none (runs/closure-02.rst). The channel between
# the banks keeps 51.00 um.
set macro_lowered {u_fft_bank0 2}

# Region density targets. The half-spines take 0.72: with the side channels held to 30% in placement
# they stood at 0.659 and 0.708 after placement, and that layout routed with no marker and passed the
# sign-off (runs/route-04.rst)
set region_density {band 0.45 spine 0.72 channel 0.51}
# Before legalization, the placement moves cells from the top of a half-spine into the band until the
# half-spine stands this far under its ceiling, putting them this many microns above the half-spine
set spine_spill_margin 0.01
set spine_spill_depth 5.0
# Density ceiling of the side columns' channels during global placement. Unheld they took 37 to 44% of
# logic, and the first global route of release 2.0 overflowed at their spine ends (runs/route-04.rst).
# At 10.85 ns the 30% of release 2.0 left datapath stages stranded in channels 430 um apart, up to
# 5 ns short on the wire, and global routing overflowed; at 5% the west half-spine rose over its
# 0.72 target (runs/speed-02.rst)
set side_channel_density 0.15

# Pins from west to east, all on the north edge
set pin_layer met2
set pin_order {
    smp_valid smp_i[15:0] smp_q[15:0]
    clk rst_n
    spec_valid spec_ready spec_bin[8:0] spec_value[31:0]
    cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr[9:0] cfg_wdata[31:0] cfg_rdata[31:0] cfg_ack
    test_mode scan_en scan_in[7:0] scan_out[7:0]
}
set centre_pin clk

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.6
set strap4_offset 13.8
set strap5_width 1.6
set strap5_pitch 27.2
set strap5_first 13.6

# Placement
set tap_distance 14
set place_density 0.58
set place_route_demand 0.85
set max_fanout 20
# Fanout of the scan_en and test_mode trees above their leaf buffers: at 20, eleven leaf buffers' inputs
# came 0.547 ns slow once routed, against the 0.5 ns limit
set static_tree_upper_fanout 12
set port_buffer sky130_fd_sc_hd__buf_2
set tree_leaf_buffer sky130_fd_sc_hd__buf_4
set tree_buffer sky130_fd_sc_hd__buf_8
set signal_layers met1-met4
set clock_layers met3-met4

# Spare cells: about 1% of the cell area, in clusters that can build a small logic change
set spare_area_share 0.01
set spare_cluster {
    tie sky130_fd_sc_hd__conb_1
    nand2_a sky130_fd_sc_hd__nand2_1
    nand2_b sky130_fd_sc_hd__nand2_1
    nor2_a sky130_fd_sc_hd__nor2_1
    nor2_b sky130_fd_sc_hd__nor2_1
    inv_a sky130_fd_sc_hd__inv_1
    inv_b sky130_fd_sc_hd__inv_2
    mux2 sky130_fd_sc_hd__mux2_1
    and_or sky130_fd_sc_hd__a21o_1
    buf_a sky130_fd_sc_hd__buf_2
    buf_b sky130_fd_sc_hd__buf_4
    flop sky130_fd_sc_hd__sdfxtp_1
}

# Scan
set scan_chains 8
set scan_balance 0.01
set lockup_cell sky130_fd_sc_hd__dlxtn_1

# Clock tree
set clock_port clk
set clock_root_buffer sky130_fd_sc_hd__clkbuf_8
set clock_trunk_cell sky130_fd_sc_hd__clkinv_8
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_8
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_*
set clock_taps_per_spine 4
set clock_gate_group_min 24
set clock_pad_cell sky130_fd_sc_hd__clkbuf_2
set clock_balance_goal 0.40
set clock_trunk_bias 0.13
set clock_pad_delay 0.15
# The port gates' lag and the gated groups leave more branches to pad than in release 1.1.1, which used 54
set clock_pad_limit 240
set clock_tree_cells {sky130_fd_sc_hd__clkinv_8}
set clock_cluster_size 40
set clock_cluster_diameter 120
set clock_branch_root sky130_fd_sc_hd__clkinv_8
set clock_branch_diameter 140
set clock_sink_slew 0.21
set macro_clock_buffer sky130_fd_sc_hd__clkbuf_2
set macro_clock_weak_buffer sky130_fd_sc_hd__clkbuf_1
# The memories' port gates are the strongest gate, since a memory clock behind its register and port
# gates is the latest clock pin of the tree
set macro_clock_gate sky130_fd_sc_hd__sdlclkp_4
set macro_clock_weak_gate sky130_fd_sc_hd__sdlclkp_1
set clock_macro_lag 0.08
set clock_max_insertion 3.5
# No branch is padded so that its latest sink passes this arrival on the placement's estimates at the
# slow corner. Padded up to the latest sink of the tree, u_capture_ram1's memory clock ended 3 ps over
# the insertion limit after routing; a ceiling 0.15 ns under the limit left that branch's registers a
# pad early and the skew over its limit (runs/closure-03.rst)
set clock_pad_ceiling [expr {$clock_max_insertion - 0.05}]
set clock_max_skew 0.7
# Clock ends of the routed layout (ECO stage): the skew, on the slow corner's late arrivals, down to which
# early leaves are padded; a pad's delay there (0.27 ns measured, with margin); and how far before the
# latest sink a read-data register that no pad fits is moved onto its memory's gate leaf
set clock_skew_aim 0.62
set clock_leaf_pad_delay 0.32
set clock_move_window 0.72
set capture_margin 0.05

# Timing repair
# Repair setup after the clock tree to a margin: at 10.85 ns the routed rounds lost 0.3 to 0.7 ns
# against the placement's estimates (runs/closure-03.rst)
set setup_margin 0.5
set hold_margin 0.1
set recover_share 100
set route_setup_margin 0.25
set design_slew_margin 25
set design_cap_margin 10
set design_wire_length 1000
set routed_setup_margin 0.1
set routed_hold_margin 0.05
set routed_repair_rounds 3
# Slew margin of the routed rounds' repair: with the placement's 25% a round that found five pins over the
# limit changed 375 cells, and routing them again drew 194 misses
set routed_slew_margin 5
# A round routes again only its changed nets: rounds that routed every net again drew new detours each
# time on release 2.0 (runs/route-04.rst)
set routed_repair_reroute_all 0
set hold_buffer_share 0.08

# Routing
set route_layer_adjustments {}
# A net is taken for a detour at twice its pins' span and 150 um over it, and is routed again within 1.3
# times its span
set detour_ratio 2.0
set detour_excess 150.0
set detour_bound 1.3

# Extraction of the routed wires with the kit's rules at each corner, as the sign-off extracts them
set extraction_rules {}
foreach {role bound} {slow max typical nom fast min} {
    dict set extraction_rules $role $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$bound.calibre
}
set via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set route_congestion_iterations 100
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30

# Fill with plain fill cells: decap cells beside some logic cells broke npc.2 in the sign-off's DRC
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# SRAM read data
set dout_max_capacitance 0.02756

# ECO on the sign-off's parasitics
set eco_setup_margin 0.1
set eco_hold_margin 0.03
set eco_slew_margin 10
# Repair rounds of the ECO: the first on the sign-off's parasitics, the rest on the extraction of the
# round before
set eco_rounds 4

# A load that the ECO's repairs leave over the slew limit gets a buffer halfway along its wire, where
# it stands this far from its driver
set slew_mend_span 100
set slew_mend_cell sky130_fd_sc_hd__buf_4
