Telluride-MTSE integration notes
================================

`mtse` is delivered as one routed hard block with nine SRAM macros inside. Every signal pin is on
met2 at its north edge, its supplies are met5 straps that continue the chip's grid, and it uses
every layer up to met5 over its whole area. What it does at its ports and registers is specified
in the interface description (Telluride-MTSE interface), and how it is built in the specification
and the physical design (Telluride-MTSE specification, Telluride-MTSE physical design). These
notes are for a chip team that did not build it.

Ports
-----

The pins run west to east in the order below, which is the neighbouring receiver logic's order.
Port delays count from the block's mean clock arrival at its registers (see Clocks), so the
block's own insertion delay is not charged to them. Minimum delays are 0 ns throughout.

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

clk stands on the block's vertical centre line, at x = 1,145.17 µm from its west edge. Each pin is
0.28 µm wide and 1 µm long, on a met2 track, and the pitch is 12.88 µm west of clk and 2.76 µm
east of it, so the 175 pins span x = 720.13 µm to 1,534.33 µm. The pin-order file of the hand-off
gives the centre of every pin and the LEF its shape (see Hand-off views).

Placement
---------

The outline is 2,290.34 µm by 1,430.72 µm, long edge north, and the core lies 10.88 µm inside the
south and north edges and 18.40 µm inside the west and east edges. Place the block in R0. A mirror
about the x axis would put the pins on the south edge, and one about the y axis would reverse their
order, so neither is allowed. Put the block's south edge 13.6 µm below the centre line of one of
your VDD straps, so that its straps fall on your met5 grid (see Supply connection). Its met2 tracks
lie 0.23 µm east of its west edge and every 0.46 µm after that, so place it where they fall on your
own met2 tracks.

The abstract obstructs every layer from the wells to met5 over the whole outline, except at the
pins. No wire of yours may cross the block, on met5 neither, and you reach the pins on met2 from
the north. The margins between the core and the outline carry the block's own routing, which can
run close to the outline, and its met5 straps end on the west and east edges. Keep your cells and
wires at least 1.6 µm (met5's minimum spacing, the largest of met1 to met5) from the outline on
every side, except your met2 wires to the pins and your met5 straps that join the block's.

Supply connection
-----------------

The supplies are VDD and VSS at 1.8 V, and the block's supply pins are its met5 straps. Counted
from the block's south edge, the VDD straps are centred at 13.6 µm and every 27.2 µm above, up to
1,400.8 µm, and the VSS straps at 27.2 µm and every 27.2 µm above, up to 1,414.4 µm. Each strap is
1.6 µm wide and runs from the west edge to the east edge (Telluride-MTSE physical design, Power
grid). Run your straps up to the block's west and east edges at the same height and width, so that
each joins the block's strap end to end, and feed every strap at both ends.

The specification allows a static drop of 3% on each rail. In a hierarchy that limit is shared out
between the levels, because their drops add, so the block takes 1% as its own share from its strap
ends inward and leaves 2% to your grid up to those ends.

========================================  ===========================  ===========================
Part of the drop on each rail             Share of 1.8 V               Drop
========================================  ===========================  ===========================
The specification's limit                 3%                           54 mV
The block's share                         1%                           18 mV
Your share, up to the strap ends          2%                           36 mV
Release 2.0's measured drop (estimate)    0.1625%                      2.9 mV
========================================  ===========================  ===========================

The measured drop is release 2.0's, the static drop on the worse rail at tt_025C_1v80 in
runs/release-2.0.rst, at the power of the testbench's workload run on the routed netlist. That
power was 64.1 mW, 41.3 mW of it in the SRAMs, where the plan assumed 76 mW (each SRAM at the
specification's 4 mW and 40 mW in the standard cells). Release 1.1.1 drew 84.0 mW on the
same workload and dropped 0.1875%. The sign-off holds
each supply ideal over the whole of the block's met5 pins, which cover every strap from end to end,
so the figure leaves out the drop along the straps from your feed at their ends. The plan puts that
part at about 4.5 mV for a strap fed at both ends and about 16 mV for one fed at one end only
(Telluride-MTSE physical design, Power grid). The two parts together make the block's own drop,
which its 1% share must cover.

Clocks
------

clk runs at 92.16 MHz and cfg_clk at 50 MHz, asynchronous to each other, and in scan shift both
pins carry one tester clock (see Scan). Balance your clk and cfg_clk to the block's mean clock
arrival at its registers, at each corner. The port budgets count from that arrival, and the
sign-off holds every port register of the block within 500 ps of it on clk and 600 ps on cfg_clk.
The mean is taken midway between early and late arrival over the clock's registers, with the SRAM
clock pins and the clock gates left out. The block delays its cfg_clk tree to about the mean
arrival of clk, because scan shift times both pins as one clock.

.. list-table::
   :header-rows: 1

   * - Release 2.0 figure (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Limit
   * - clk mean arrival
     - 3.060
     - 1.673
     - 1.101
     -
   * - cfg_clk mean arrival
     - 2.998
     - 1.670
     - 1.110
     -
   * - clk insertion delay
     - 3.470
     - 1.890
     - 1.246
     - 3.5
   * - clk skew
     - 0.658
     - 0.354
     - 0.245
     - 0.7

Release 3.0 has no signed-off layout yet, so its figures are not given here. These are release
2.0's figures; release 1.1.1's mean arrivals were 2.966, 1.628 and 1.077 ns on
clk and 3.035, 1.680 and 1.117 ns on cfg_clk, so balance your clocks to the new figures. The mean
arrivals are the sign-off's own figures in runs/release-2.0.rst. Insertion delay and skew come
from `make clock-final` on the same layout and
count every register and SRAM clock pin on clk, the insertion delay being the latest arrival. They
are estimates, because the SRAM clock pins rest on typical-only models. The Liberty models give the
latency as the min_clock_tree_path and max_clock_tree_path arcs of clk and cfg_clk, tabulated
against the slew at the pin. The mean that you balance to is not in the models.

Resets and bring-up
-------------------

rst_n resets the clk domain and cfg_rst_n the cfg_clk domain. Both are active low, take effect at
once and are released through a two-stage synchronizer, so each reset ends at the second rising
edge of its own clock after the pin rises. Keep both clocks running while a reset is low. Hold
rst_n low for at least two rising edges of clk (longer than 21.7 ns at 92.16 MHz) and cfg_rst_n
for at least two rising edges of cfg_clk (longer than 40 ns). What each reset clears is listed in
the interface description (Telluride-MTSE interface, Resets).

You may assert and release the two resets in any order, together or apart. At power-up, assert
both while both clocks run, then release them. Counting the first rising edge after a reset pin
rises as edge 1, the block ignores what it samples at edge 2 or earlier, and a port accepts its
first transfer at edge 3 of its own clock.

The memories have no reset, so the taper memory holds nothing valid after power-up. Program the
block over the register port in this order:

#. Read ID (0x002) and check that it returns 0x4D545345.
#. Read STATUS (0x001) until bit 4 (clk domain in reset) reads 0. A taper-window access made
   before then is held without an acknowledge until the clk-domain reset ends.
#. Write the 512 words of the taper memory at 0x200 to 0x3FF, in the layout of the specification
   (Telluride-MTSE specification, Taper memory layout).
#. Write LEAK0 to LEAK3 (0x004 to 0x007) with μ_k = 1 − λ_k as IEEE 754 single-precision values.
#. Write CTRL (0x000) with enable = 1.
#. Read STATUS until running (bit 1) reads 1.

The run starts at the clk edge where the block first sees the enable while idle, and the first
sample accepted from that edge on becomes run sample 0. running reads 1 a few cfg_clk cycles later,
so start the sample stream after it if your first frame must begin at a known sample. With at most
one sample every 60 clk cycles, one spectrum of bins 0 to 511 then leaves for every 256 samples.

To change the tapers or the LEAK registers, write CTRL with enable = 0 and wait until STATUS.busy
(bit 0) reads 0. A write to them while busy is 1 is acknowledged and ignored, and sets
STATUS.rejected (bit 3).

Either reset may be asserted alone at any time. rst_n alone loses the spectra in progress, and a
run starts again when it ends if CTRL.enable is still 1. cfg_rst_n alone clears CTRL and LEAK, so
the run ends as on a write of 0. An access caught by a reset ends as the interface description
states (Telluride-MTSE interface, Where two requests meet).

Scan
----

The block has full scan in eight chains. They are stitched during layout, so only the routed
netlist holds them, and the RTL ties scan_out low.

=========================  ========================================================================
Item                       Value
=========================  ========================================================================
Chains                     8, chain i from scan_in[i] to scan_out[i]
Scan flops in a chain      within 1% of the longest (821 to 822 in release 1.1.1)
Lock-up latches            sky130_fd_sc_hd__dlxtn_1, named scan_lockup_<chain>_<n> (1 in
                           release 1.1.1)
Shift clock                25 MHz (40 ns) on both clk and cfg_clk, from one tester clock
test_mode, scan_en         both 1 in shift, both 0 in functional operation
=========================  ========================================================================

To shift, hold test_mode and scan_en at 1, hold rst_n and cfg_rst_n high, and clock both pins from
the tester clock. In test_mode each synchronized reset is replaced by its pin, so a reset pin taken
low clears the flops at once and breaks the shift. scan_en is also the test enable of every unit
clock gate, so every gated branch runs in shift. test_mode is the test enable of every SRAM port
gate, so in shift and in capture every port gate is open and every used macro clock pin carries
the tester clock.

Within a chain the flops of each clock domain are grouped, so a chain changes domain at most once.
A lock-up latch clocked by the launching flop's clock stands at each change and gives the hop half
a shift period of hold margin. No chain ends on a synchronizer's first stage, and each first stage
is followed in its chain by its own second stage.

The shift constraints time every path at 25 MHz with both pins in phase, the functional data paths
between clk and cfg_clk included, because the scan flops' data checks do not depend on scan_en. A
capture pulse at the shift rate or slower, from the same tester clock, is therefore covered by that
timing. Both constraint sets hold scan_en constant, so its own tree is not timed, and you must
change it only while both clocks are stopped.

While test_mode is 1, no port of any SRAM is selected, in shift and in capture, whatever the chains
hold. The macros are neither read nor written during a scan test, so every memory keeps its
contents through it and the taper memory need not be written again afterwards. The nine SRAMs are
in no chain, and a read-data register beside a macro captures an output that no read has defined,
so mask those registers in your patterns. Release 1.0 selected the macros at random in test
mode, and lost the memories' contents in a scan test.

Spare cells
-----------

The layout carries clusters of spare cells for a later metal-only change. The flow places them
after the scan swap and before global placement, about 1% of the standard-cell area in all, shared
out over the regions in proportion to the logic that a trial placement puts in each. Every cluster
holds one sky130_fd_sc_hd cell for each role: conb_1 (tie), nand2_1 (nand2_a, nand2_b), nor2_1
(nor2_a, nor2_b), inv_1 (inv_a), inv_2 (inv_b), mux2_1 (mux2), a21o_1 (and_or), buf_2 (buf_a),
buf_4 (buf_b) and sdfxtp_1 (flop).

A cell is named spare_<n>_<role>, where n numbers the cluster. Every input of every cell in a
cluster is tied to the cluster's own net spare_<n>_tie_lo, driven by the LO output of its conb_1,
and every output is open. The flop's clock, scan enable and scan input are tied low too, so it is
on no clock tree and in no chain. Every spare cell is LOCKED in place, and the spare gates and the
tie nets are marked do-not-touch, so that repair leaves them alone.

==============================  ==========================================================
Region                          Clusters in release 1.1.1
==============================  ==========================================================
North band                      3
West half-spine                 19
East half-spine                 18
Channels of the west column     4
Channels of the centre column   1
Channels of the east column     4
Total                           49 (4,108 µm²)
==============================  ==========================================================

A metal-only change is made by the block team as a script on the judged database, with the RTL
change that it implements beside it:

#. Find the cluster nearest the logic that changes. The DEF of the judged layout lists every
   spare_<n>_<role> with its location in its COMPONENTS section.
#. Clear the do-not-touch mark of the cells and the tie net that you use, disconnect the inputs
   that you need from spare_<n>_tie_lo, and connect them and the output to the changed nets. Leave
   every other input on the tie net.
#. Route the touched nets again without moving any cell. Only mcon, met1 to met4 and the vias
   between them change.
#. Run the whole sign-off again, with the equivalence checks against the changed RTL, and the
   project's own checks.
#. Write every hand-off view again and run its checks (see Hand-off views).

Release 1.1 was such a change on the release 1.0 layout, with 36 of its spare cells (Telluride-MTSE
release notes, Release 1.1). Release 2.0 is a new layout from the whole flow, so its spare cells are
all unused.

A spare flop that is used must have its clock joined to the nearest leaf net of its tree, where
it adds a sink, so measure the clock figures again with `make clock-final`. It stays out of the
scan chains. After the change you receive a new GDS, netlist, SPEF and Liberty models, and the
LEF and pin-order file are written and checked again, though the pins and straps do not move.

Hand-off views
--------------

`make handoff` writes every view into build/handoff/ from the layout that the sign-off judges, the
release 2.0 layout build/layout/eco.{def,gds,v} at the end of the whole flow, which
signoff/mtse.toml judges. The timing models and the SPEF rest on the sign-off's own extraction of
that layout, with maximum RC at ss_100C_1v60, typical RC at tt_025C_1v80 and minimum RC at
ff_n40C_1v95, from a run of its timing checks alone, which must pass or have its misses listed as
open.

Release 2.0 keeps release 1.1.1's outline, pins, pin order and met5 straps, so the abstract's
outline and pins and the pin-order file equal release 1.1.1's, and the chip can take release 2.0 in
place of release 1.1.1 without moving the block or changing the wires to it. The antenna figures of
the pins can differ, because every net behind them is routed anew. The GDS, netlist, SPEF and
Liberty models are new.
CORNER below stands for each of the three corners.

=============================  ====================================================================
File                           Contents
=============================  ====================================================================
mtse.gds                       The routed block merged with the kit's cells and the SRAM macros,
                               with the pin shapes on the drawing datatype too, so that your wires
                               reach them as metal
mtse.lef                       Outline, met2 pins with their antenna data, met5 straps as the VDD
                               and VSS pins, and every layer from the wells to met5 obstructed
                               over the outline outside the pins
mtse_CORNER.lib                One cell with the input checks, clock-to-output arcs, clock
                               latency, pin loads and limits at that corner
mtse_CORNER.sdc                The functional constraints without their drivers and loads, from
                               which that corner's model was written
mtse.v                         The routed Verilog netlist with its scan chains and spare cells,
                               without fill, decap and tap cells
mtse_CORNER.spef               The sign-off's parasitics at that corner
mtse_func.sdc, mtse_shift.sdc  The block's functional and shift constraints as the sign-off reads them
mtse_pins.csv                  The pin order, written by scripts/write_pin_order.py
mtse_approved_cells.txt        The approved-cell list
approved_cells.py              The script that derives that list from the installed kit
=============================  ====================================================================

Each corner's model is written in a session of its own with that corner's Liberty alone, because
with several corners loaded a fast view can take the slow corner's clock-to-output delays and hide
hold misses at your level. The models are written without set_driving_cell and set_load, so that
your own drivers and loads apply and no driving cell is counted into every arc. They cover the
functional mode only, so time scan shift flat at your level with mtse.v, the SPEF and
mtse_shift.sdc. The SRAM arcs inside them are estimates (see Estimates).

The pin-order file is comma-separated with one header line. It has a row for each signal pin, west
to east, then one for each met5 strap, south to north, with the centre, width and length in µm from
the block's south-west corner. It is written only if every pin is one shape on the north edge, with
the interface description's direction, in the order of the Ports table above.

Checks of the views
~~~~~~~~~~~~~~~~~~~

The sign-off judges the layout, not the views, so three scripts of the project, in scripts/, hold
the views to it. Each fails when it cannot read an input.

============================  ======================================================================
Check                         What it compares
============================  ======================================================================
Abstract                      The LEF against the routed DEF: the size and origin against the die
(check_abstract.py)           area, the class and foreign cell, every pin's name, direction, use,
                              layer and rectangle to the database unit, every met5 strap inside its
                              supply pin, and obstructions that cover the outline, with the pins,
                              on every routing layer that the layout uses
Timing models                 At each corner, the model in a one-instance wrapper against flat
(check_timing_model.tcl)      timing of the routed netlist on the same SPEF, under the functional
                              constraints with their drivers and loads. It compares the setup and
                              hold of every input, the latest and earliest clock-to-output delay of
                              every output and the clock latency at the port registers. It fails
                              where a model is optimistic by more than 2% of the arc or 10 ps,
                              whichever is larger, and lists where it is pessimistic and every
                              exception that the model loses.
Off-list cells                Every cell of mtse.v against mtse_approved_cells.txt. The copy of
(check_cells.py)              approved_cells.py, run again on the installed kit, must then write
                              the same list.
============================  ======================================================================

Exceptions that the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer drops every exception that names -to or -through points. From the functional
constraints it drops the 13 ns bound and the hold exemption of scan_out, and the 13 ns bounds and
hold exemptions between clk and cfg_clk, and the case analysis leaves test_mode and scan_en without
arcs. The latency-free bounds from scan_in, rst_n and cfg_rst_n become setup arcs that carry the
block's insertion delay, and their hold exemptions stand.

Add these lines to your functional constraints. They are written for an instance u_mtse whose clk
and cfg_clk pins carry your clocks clk and cfg_clk, so change the names to yours:

.. code-block:: tcl

    # Block mode
    set_case_analysis 0 [get_pins u_mtse/test_mode]
    set_case_analysis 0 [get_pins u_mtse/scan_en]

    # Block scan outputs
    # scan_out carries no data in functional operation, so it takes the block's 13 ns bound
    # on static ports and has no hold requirement.
    set_max_delay 13.0 -ignore_clock_latency -through [get_pins {u_mtse/scan_out[*]}]
    set_false_path -hold -through [get_pins {u_mtse/scan_out[*]}]

    # Crossings between clk and cfg_clk
    # The clocks are asynchronous and the block's crossings end in synchronizers or held registers,
    # taken at least two receiving periods after their requests, so paths between them are
    # bounded to 13 ns with no hold check.
    set_max_delay 13.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_max_delay 13.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

The last four lines cover every path between the two clocks at your level. Where your own logic
between them needs other exceptions, narrow these lines with -through at the block's pins.

Estimates
---------

The SRAM macros have a Liberty view at the typical corner only. Their timing at ss_100C_1v60 and
ff_n40C_1v95 is the typical figure with a 10% derate, and their power in the sign-off rests on the
typical view and on the specification's 4 mW for each memory. These figures are therefore
estimates:

- the SRAM arcs at the slow and fast corners, in the block's timing and in its Liberty models
- the slack of the half-cycle read path from dout to its register
- the clock insertion delay and skew on clk, which count the SRAM clock pins
- the block's power and the static IR drop that rests on it

What the sign-off did not check
-------------------------------

Release 1.1.1's sign-off in runs/signoff-08.rst passed every check, and the project's clock check
found 0.575 ns of skew at the slow corner against 0.7 ns. Release 2.0 runs the same checks. These
points are left out of the sign-off or only partly covered:

- Metal density. The DRC deck ran without its density rules, and the block's GDS holds no metal
  fill. Check density at your level with the block's area as it stands.
- Crosstalk. No check analyses it, so setup and hold rest on the extracted parasitics without
  crosstalk delay or noise.
- Electromigration and dynamic drop. The IR check is static, and no check judges current density.
  Its limit is the full 3%, and the block's 1% share is held as a goal of the sign-off
  configuration.
- Equivalence with the RTL. The rtl check compares the final netlist with the RTL only with
  scan_en and test_mode at 0 and without scan_out, and in release 1.1.1 535 of 20,322 compare
  points rested on random cycles (runs/signoff-08.rst). The final netlist is proved equal to the
  synthesized one, and the placed netlist to the RTL by the project's own equivalence check.
- Crossings. The crossing check is structural, and it leaves Gray coding, pulse widths and the
  stability of held data to the testbench. It does not search the shift mode.
- Scan. The project simulates a shift through every chain on the final netlist, and shift and
  capture with random data to show every SRAM select held high (`make deselect-sim`). It generates
  no test patterns, so no fault coverage is known, and capture is timed only as far as the shift
  constraints reach (see Scan).
- Clock slew. The 150 ps limit at the clock pins is judged at the typical corner only, and the slow
  and fast corners are held to the 0.5 ns design limit. In release 2.0 the worst clock pin reads
  149.99 ps at the typical corner, at a read-data register of u_taper_ram.
- Power. The activity comes from a simulation without cell delays, so glitch power is left out.
- The SRAM macros. They are the kit's, and DRC and LVS take them as black boxes.
- The testbench. Seven mutants of the RTL survive it in release 2.0's draw. Four are proved
  equivalent, one rests on a written bound on a bin's power, and two change only SRAM power and
  are killed by the project's watches of the workload simulation (Telluride-MTSE, Status).
- The hand-off views. They are held to the layout only by the checks of the views above.
