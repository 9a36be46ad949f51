# Functional mode of mtse

# Clocks
# 92.16 MHz, the release 3.0 speed grade (release 2.0 and earlier: 13.02 ns, 76.8 MHz)
create_clock -name clk -period 10.85 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold test mode low, which keeps the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
# Hold scan enable low, which keeps shift and the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_clk_edge [at_mean_arrival cfg_clk]

# Sample port
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$clk_edge -min 0.0 $samples
set_input_delay {*}$clk_edge -max 5.2 $samples

# Spectrum port
set_input_delay {*}$clk_edge -min 0.0 [get_ports spec_ready]
set_input_delay {*}$clk_edge -max 6.5 [get_ports spec_ready]
set spectrum [get_ports {spec_valid spec_bin[*] spec_value[*]}]
set_output_delay {*}$clk_edge -min 0.0 $spectrum
set_output_delay {*}$clk_edge -max 6.5 $spectrum

# Register port
set requests [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_clk_edge -min 0.0 $requests
set_input_delay {*}$cfg_clk_edge -max 9.0 $requests
set responses [get_ports {cfg_rdata[*] cfg_ack}]
set_output_delay {*}$cfg_clk_edge -min 0.0 $responses
set_output_delay {*}$cfg_clk_edge -max 9.0 $responses

# Scan port
# The scan ports carry no data in functional operation and the specification gives them no
# budget there, so scan_in is bounded like the other static inputs.
set_max_delay 13.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan_in is static in functional operation, so it has no hold requirement.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Bound scan_out like the other static outputs.
set_max_delay 13.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_out is read only in shift mode, so it has no hold requirement here.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
# rst_n and cfg_rst_n are asserted asynchronously and released through the reset synchronizers,
# so their paths are bounded to 13 ns, the specification's bound on an asynchronous input, rather
# than timed to either clock.
set_max_delay 13.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The reset ports have no clock to hold against, and their release is resynchronized.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossings between clk and cfg_clk
# clk and cfg_clk are asynchronous. Every path from clk to cfg_clk ends in a synchronizer or in
# a held register loaded under a synchronized enable, whose data are taken at least two receiving
# periods after the request (21.7 ns at clk, 40 ns at cfg_clk), so it is bounded to the
# specification's 13 ns.
set_max_delay 13.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Bound the paths from cfg_clk to clk the same way, for the same reason.
set_max_delay 13.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# A hold check between asynchronous clocks has no meaning, and the handshakes hold the data stable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Drop the hold check from cfg_clk to clk too.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
