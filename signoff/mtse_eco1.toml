# Sign-off of mtse, ECO 01

include = "signoff/mtse.limits.toml"
design = "build/eco/01_test_mode_deselect/design.json"

# The two shift clocks come from one tester clock, and the shift SDC times them together.
related_clocks = [["scan_clk", "scan_cfg_clk"]]

# The ECO's layout, and the synthesis of the patched RTL
[files]
synth = "build/eco/01_test_mode_deselect/synth/mtse.v"
def = "build/layout/metal_eco.def"
gds = "build/layout/metal_eco.gds"

# The ECO changes the release 1.0 layout in metal alone
[frozen]
start = "build/layout/eco.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "Release 1.1 rewires spare cells that release 1.0 placed, to hold the SRAM selects high in test mode, and routes again only the nets that it touches; every cell, pin and strap stays where it was."

# The block's own share of the specification's 3% static drop; the chip's grid takes the rest
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# The specification's butterfly latency, which the top-level testbench's FFT bank model measures
[[goal]]
figure = "bench_butterfly_latency_cycles"
max = 10

# The ECO's own targets: spare cells rewired, and no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
model = ["build/eco/01_test_mode_deselect/tree/tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["build/eco/01_test_mode_deselect/tree/tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
reason = "Both resets are asserted asynchronously and released through mtse_reset_sync in each clock domain, their own and the other one."

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed, so the tester drives every reset pin from the port, in step with the shift clock."

# Handshake registers of the register port and the sequencer
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_run_request", "u_regs.transfer_request", "u_regs.snapshot_request",
        "u_regs.transfer_ack", "u_regs.snapshot_ack", "u_sequencer.active"]
to = ["u_regs.*.u_stage1"]
reason = "The run request, taper access and status handshakes are four-phase levels, each entering a two-stage mtse_sync in the receiving domain."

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
