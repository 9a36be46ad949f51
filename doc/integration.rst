Telluride-MTSE integration notes
================================

`mtse` is delivered as one routed hard block. Every signal pin is on met2 at its north edge, its
supplies are met5 straps that continue the chip's grid, and it uses met1 to met4 over its whole
area, so no chip signal may be routed across it. What the block does at its ports and registers is
specified in the interface description (Telluride-MTSE interface), and how it is built in the
specification and the physical design. These notes cover what you need to place it, connect it,
bring it up and test it.

Ports
-----

The pins run west to east in the order below, which is the neighbouring receiver logic's order.
Port delays count from the block's mean clock arrival at its registers, so the block's own
insertion delay is not charged to them. Minimum delays are 0 ns throughout.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports, west to east
     - Clock
     - Budget at the block's pins
     - Drive and load assumed
   * - Samples
     - smp_valid, smp_i[15:0], smp_q[15:0]
     - clk
     - 5.2 ns input delay
     - buf_2
   * - Clock and reset
     - clk, rst_n
     -
     - rst_n is asynchronous
     - clkbuf_8 on clk, buf_2 on rst_n
   * - Spectrum
     - spec_valid, spec_ready, spec_bin[8:0], spec_value[31:0]
     - clk
     - 6.5 ns output delay, and 6.5 ns input delay on spec_ready
     - buf_2, 40 fF on outputs
   * - Register port
     - cfg_clk, cfg_rst_n, cfg_req, cfg_write, cfg_addr[9:0], cfg_wdata[31:0],
       cfg_rdata[31:0], cfg_ack
     - cfg_clk
     - 9 ns input and output delay, cfg_rst_n asynchronous
     - clkbuf_8 on cfg_clk, buf_2 on inputs, 20 fF on outputs
   * - Scan
     - test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - clk in shift
     - 10 ns input and output delay in shift
     - buf_2, 20 fF on outputs

clk stands on the block's vertical centre line. The pitch is finer east of it than west of it, and
the physical design gives the rule (Telluride-MTSE physical design, Pins). Take the pin positions
from the block's LEF.

Clocks
------

clk runs at 76.8 MHz and cfg_clk at 50 MHz. The two are asynchronous, and the block crosses between
them only through four-phase handshakes with two-stage synchronizers. In scan shift both pins must carry the same tester
clock, at 25 MHz or slower, because the shift constraints time the two together.

The block's clk tree has an insertion delay of at most 3.5 ns and a skew of at most 0.7 ns at every
corner, counted over all its register and SRAM clock pins. Balance your own clk tree to the block's
mean arrival, which its Liberty views carry for each corner. The cfg_clk tree is small and lies in
the north band only.

Resets and bring-up
-------------------

rst_n resets the clk domain and cfg_rst_n the cfg_clk domain. Both are active low, take effect at
once and are released through a synchronizer, so each reset ends at the second rising edge of its
own clock after the pin rises. Keep both clocks running while a reset is low, and hold each reset
low for at least its minimum length from the interface description (Resets). You may assert and
release the two in any order. The first transfer that a port accepts is at the third rising edge
of its clock after its reset pin rises. A register-port access to the taper window waits without an
acknowledge while the clk domain is still in reset and completes after it.

Program the block over the register port in this order:

#. Read ID (0x002) and check that it returns 0x4D545345.
#. Write the 512 words of the taper memory at 0x200 to 0x3FF, in the layout of the specification
   (Taper memory layout).
#. Write LEAK0 to LEAK3 (0x004 to 0x007) with μ_k = 1 − λ_k as IEEE 754 single-precision values.
#. Write CTRL (0x000) with enable = 1.
#. Poll STATUS (0x001) until running (bit 1) reads 1.

The run starts at the clk edge where the block first sees the enable while idle, and the first
sample accepted from that edge on becomes run sample 0. running reads 1 a few cfg_clk cycles later,
so start the sample stream after it if your first frame must begin at a known sample. One spectrum
of bins 0 to 511 then leaves on the spectrum port for every 256 samples.

To change the tapers or LEAK registers, write CTRL with enable = 0 and poll STATUS until busy
(bit 0) reads 0. The spectra already started still leave. A write to the taper window or to LEAK
while busy is 1 is acknowledged and ignored, and it sets STATUS.rejected (bit 3). If spec_ready is
held low long enough, frames are dropped, DROPS counts them and STATUS.dropped (bit 2) is set.
Write 1 to bit 2 or 3 of STATUS to clear it.

Scan
----

In shift, drive test_mode and scan_en to 1 and clock both clock pins from the tester clock. Chain i
runs from scan_in[i] to scan_out[i], and the eight chains are balanced to within 1% of the longest.
The chains are stitched during layout, so only the routed netlist holds them, and the RTL ties
scan_out low. Lock-up latches inside the chains cover each change between the two clock domains,
so you need no skew control between the two pins beyond their common source. In test_mode each
synchronized reset follows its pin directly, so the tester controls both resets.

Only the functional and shift modes are timed. Apply capture pulses at the shift rate or slower,
and mask what the first stage of every synchronizer captures, because the paths between clk and
cfg_clk are not timed in capture.

Power and placement
-------------------

The supplies are VDD and VSS at 1.8 V. The block's supply pins are its met5 straps, 1.6 µm wide at
a pitch of 27.2 µm for each net. A VDD strap starts 13.6 µm above the block's south edge, and each
VSS strap lies 13.6 µm above a VDD strap. Place the block with its origin on a multiple of 27.2 µm
in your met5 grid, so that your straps continue through the block's. Feed the straps at their west
and east ends.

The specification allows a static drop of 3% on each rail. The block takes 1% of that as its own
share, measured from the strap ends, and its estimated drop is about 0.3% (6 mV on each rail), with
each SRAM taken at 4 mW and the standard cells at 40 mW. Your grid must deliver the supply to the
strap ends within the remaining 2%.

Hand-off views
--------------

`make handoff` builds every view from a clean checkout into build/handoff/, from the layout that
the sign-off judges (the ECO's layout). The timing models and SPEF rest on the sign-off command's
own extraction of that layout: maximum RC at ss_100C_1v60, minimum RC at ff_n40C_1v95 and typical
RC at tt_025C_1v80, from a run of its timing checks alone, which must pass.

.. list-table::
   :header-rows: 1

   * - View
     - Target
     - Contents
   * - GDS
     - make gds
     - mtse.gds: the routed block, merged with the kit's cells and the SRAM macros
   * - LEF
     - make lef
     - mtse.lef: outline, met2 pins on the north edge, met5 supply straps as VDD and VSS pins, and
       every layer from the wells to met5 blocked over the die outside the pins
   * - Liberty
     - make lib
     - mtse_ss_100C_1v60.lib, mtse_tt_025C_1v80.lib, mtse_ff_n40C_1v95.lib: one cell with the
       port checks, clock-to-output arcs, clock tree delays, pin loads and limits at each corner
   * - Netlist
     - make eco
     - mtse.v: the routed Verilog netlist, scan chains included, without fill, decap and tap cells
   * - SPEF
     - make spef
     - mtse_CORNER.spef: the sign-off's parasitics at each corner
   * - SDC
     - make handoff
     - mtse_func.sdc and mtse_shift.sdc, copies of constraints/func.sdc and shift.sdc

Each corner's timing model is written in a session of its own with that corner's Liberty alone,
because with several corners loaded a fast view can take the slow corner's clock-to-output delays
and hide hold misses at your level. The models are written from the functional constraints
without their set_driving_cell and set_load lines, so that your own drivers and loads apply and
no driving cell is counted into every arc. The writer leaves out path exceptions that name
-through or -to points, which in the functional constraints are the bound and the hold exemption
of scan_out and the bounds between the two clocks, so a model can be tighter than the block's own
constraints at those points; time them flat with the netlist and SPEF where that matters. The
SRAM arcs inside the models are estimates (see Estimates).

The approved-cell script (scripts/approved_cells.py) derives the yield-approved cell list from the
installed kit, and the routed netlist holds no cell outside it.

Estimates
---------

The SRAM macros have a Liberty view at the typical corner only. Every SRAM figure at ss_100C_1v60
and ff_n40C_1v95 is therefore the typical figure with a 10% derate, and is an estimate. This covers
the SRAM access and setup arcs in the block's own timing and in its Liberty views, the slack of the
half-cycle SRAM read path, the SRAM power of 4 mW each, and the static drop above.
