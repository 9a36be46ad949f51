# Sign-off of mtse

include = "signoff/mtse.limits.toml"
design = "design.json"

# The two shift clocks come from one tester clock, and the shift SDC times them together.
related_clocks = [["scan_clk", "scan_cfg_clk"]]

# The judged layout is the ECO's on the sign-off's parasitics; -D layout=final judges the ECO's input
[vars]
layout = "eco"

[files]
synth = "build/synth/mtse.v"
def = "build/layout/$layout.def"
gds = "build/layout/$layout.gds"

# The block's own share of the specification's 3% static drop; the chip's grid takes the rest
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# The specification's butterfly latency, which the top-level testbench's FFT bank model measures
[[goal]]
figure = "bench_butterfly_latency_cycles"
max = 10

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the run-time views that make views writes
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/din0", "*.u_macro/wmask0", "*.u_macro/csb0", "*.u_macro/web0",
        "*.u_macro/addr1", "*.u_macro/csb1"]
reason = "The SRAM Liberty limits input slew to 0.04 ns, which no cell meets. These pins are held to the SDC's design limit instead, and the wrapper registers that drive them are placed beside the macro."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are added after the floorplan and stitched after global placement, and the RTL ties scan_out low. Functional mode holds scan_en and test_mode low."

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through mtse_reset_sync in its own domain. Its assertion reaches the other domain only as the handshake levels that it clears, through two-stage synchronizers that no reset of that domain clears, with one exception: the cfg_clk domain's own mtse_reset_sync of rst_n, released after two cfg_clk edges, drives only the enable of the clock gate of the registers that answer a taper-window access, so that no such access is acknowledged while the clk domain is in reset, and a reset near that edge is sampled by that latch alone."

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed, so the tester drives every reset pin from the port, in step with the shift clock."

# Handshake registers of the register port and the sequencer
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_run_request", "u_regs.transfer_request", "u_regs.snapshot_request",
        "u_regs.transfer_ack", "u_regs.snapshot_ack", "u_sequencer.active", "u_clk_reset_sync.u_stage2"]
to = ["u_regs.*.u_stage1"]
reason = "The run request, taper access and status handshakes are four-phase levels, and the clk domain's synchronized reset is the level of STATUS bit 4; each enters a two-stage mtse_sync in the receiving domain."

[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_write", "u_regs.transfer_addr", "u_regs.transfer_wdata", "u_regs.transfer_rdata",
        "u_regs.drops_held", "u_regs.leak*"]
reason = "The taper access, drop count and configuration are held in registers without reset and captured in the receiving domain under an enable that follows from a synchronized handshake or run request."

# Scan lock-up latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lock-up latch clocked by the launching domain stands where a scan chain passes from one clock domain to the other, so the chain does not depend on the two clock pins switching together"

# Registers that synthesis recodes
[[retimed]]
registers = ["u_weighting.tag_ram*", "u_weighting.tag_valid*"]
reason = "synthesis re-encodes the weighting's pipeline tags (it shares bits between stages that are equal from reset on), so these registers have no one-to-one partner; the equivalence check of the placed netlist against the RTL, run in CI, proves the design equal"
