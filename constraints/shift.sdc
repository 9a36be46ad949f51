# Scan shift mode of mtse

# Clocks
# scan_clk and scan_cfg_clk come from one tester clock, so both are defined in phase and the paths
# between them are timed as one clock.
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

create_clock -name scan_cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks scan_cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_cfg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The tester holds test mode in shift, which hands both resets straight to their ports.
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan enable in shift, which selects the scan inputs and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.040 [get_ports {spec_valid spec_bin[*] spec_value[*]}]
set_load 0.020 [get_ports {cfg_rdata[*] cfg_ack scan_out[*]}]

# Slew limit
# The run-time SRAM Liberty has no 0.04 ns input limit, which no cell meets, so the SRAM pins are
# held to this limit instead, the same as the SRAM Liberty's own default.
set_max_transition 0.5 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much, because their Liberty exists at the typical corner only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Port budgets against the mean clock arrival
# The tester drives and samples every port in shift, resets included, each on the clock of its own domain.
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival scan_clk]
set shift_cfg_edge [at_mean_arrival scan_cfg_clk]

# Register port
set requests [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$shift_cfg_edge -min 0.0 $requests
set_input_delay {*}$shift_cfg_edge -max 10.0 $requests
set responses [get_ports {cfg_rdata[*] cfg_ack}]
set_output_delay {*}$shift_cfg_edge -min 0.0 $responses
set_output_delay {*}$shift_cfg_edge -max 10.0 $responses

# Sample, spectrum, reset and scan ports
set inputs [get_ports {smp_valid smp_i[*] smp_q[*] rst_n spec_ready test_mode scan_en scan_in[*]}]
set_input_delay {*}$shift_edge -min 0.0 $inputs
set_input_delay {*}$shift_edge -max 10.0 $inputs
set outputs [get_ports {spec_valid spec_bin[*] spec_value[*] scan_out[*]}]
set_output_delay {*}$shift_edge -min 0.0 $outputs
set_output_delay {*}$shift_edge -max 10.0 $outputs
