# Telluride-MTSE: the specification's limits for the block mtse
kind = "block"
kit = "sky130hd"
cells = 76000                      # a ceiling: twice the planned 38,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 13.0                # longest bound on a crossing or an asynchronous input; a crossing's data are taken two receiving periods (21.7 ns at clk) after its request

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.85                  # 92.16 MHz, the release 3.0 speed grade (release 2.0 and earlier: 13.02 ns, 76.8 MHz)
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz shift on the clk pin
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["scan_cfg_clk"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz shift on the cfg_clk pin
uncertainty_ns = [0.05, 0.6]

# Port budgets by interface
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.2]              # the down-converter abuts the block
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["spec_ready"]
modes = ["func"]
input_ns = [0.0, 6.5]              # from the consumer across the die
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["spec_*"]
modes = ["func"]
output_ns = [0.0, 6.5]             # the consumer sits across the die
load_ff = 40.0

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_rdata*", "cfg_ack"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]             # a quarter of the 40 ns shift period
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_spectrum_interval_cycles"
max = 15360

[[goal]]
figure = "bench_spectrum_latency_cycles"
max = 30720

# Outline at RTL freeze: 46% standard-cell utilization in the core outside the macros, 1.6:1, long edge north
[[goal]]
figure = "die_area_um2"
max = 3276836

# Power of the sustained workload at the typical corner and the signed-off period, the SRAM allowance above included.
# Release 2.0: 72 mW at 76.8 MHz. Release 3.0: the same budget at 92.16 MHz, the 36 mW allowance held and the rest times 1.2
[[goal]]
figure = "power_mw"
max = 79.0
