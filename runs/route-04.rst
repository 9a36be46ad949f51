route-04: routing release 2.0, and the memory clocks behind their port gates
=============================================================================

Release 2.0 adds a latch-based clock gate to each used SRAM port and places the flow's release 1.1
select logic, on the same floorplan as release 1.1.1. The flow of release 1.1.1 did not route the
release 2.0 netlist. This record gives the runs that found why, what the flow now does, and the
figures before and after. Every run below used 8 threads in layout or 6 where the table says so,
and its stages came from a clean build folder.

Routing
-------

The release 1.1.1 layout was the release 1.0 netlist placed and routed, with release 1.1's select
logic added in metal afterwards (runs/eco-01.rst). Through the unchanged flow that netlist routes
clean, also with its placement density moved from 0.58 to 0.61. The release 1.1.1 RTL itself,
without any release 2.0 change, did not: its first global route stopped on overflow. Synthesis of
the changed wrappers moves cells in every unit (u_taper 2,022 to 2,120 cells, u_fft 5,162 to
5,236), the placement changes throughout, and the side columns' channels overflow where they meet
the half-spines. The global router's raw overflow (``global_route -congestion_iterations 0`` on the
stage after the clock tree) gives the demand before it is spread:

.. list-table::
   :header-rows: 1

   * - Netlist and flow
     - Raw overflow
     - Where
     - Routed result
   * - release 1.0 netlist, release 1.1.1 flow, density 0.61
     - 122
     - spread
     - clean, no pin over the slew limit
   * - port gates and wrapper register gates, release 1.1.1 flow
     - 4,133
     - side channels at the half-spines, (500 to 700, 300 to 500) and (1,600, 800 to 900) µm
     - first global route stopped (GRT-0116)
   * - as above, side channels held to 30% in placement
     - 518
     - west upper channel, (600, 800 to 900) µm
     - 94 pins over the slew limit after the first detailed route; repair rounds reached −4.43 ns
   * - as above, double spacing on the tree's roots only
     - 356
     - west upper channel
     - 75 pins over after the first detailed route
   * - port gates alone, side channels at 30%, roots only
     - 195
     - centre column's west channel mouths
     - 61 to 67 pins over after the first detailed route; rounds ended at −0.38 ns and 29 pins over

A side channel is 52.66 µm high and carries the data of the memory whose pins face it, about 70
wires, to the half-spine. Unheld, global placement put 37 to 44% of the channel's area under unit
logic (u_power in the west lower channel, u_weighting in the others). A soft blockage over the
150 µm of each side channel next to the half-spine made it worse (7% of the die over what detailed
routing can fill, up to 150% at (497, 442) µm), because the logic moved deeper into the channel
and its wires then ran the whole length. A density ceiling over the whole channel took the logic
into the half-spines' south halves, which held 57 to 62% against their 65% target.

The pins over the slew limit sat on nets that the router took far round the crowded channels: 2.0
to 2.9 mm of wire for 0.2 to 0.6 mm between the pins, 28 nets after the first detailed route. Each
repair round buffered them, and routing the round's changes (or every net) drew new detours, so the
rounds did not converge: −1.073, then −3.787 ns. The flow now routes such a net again at once,
held to 1.3 times its pins' span with the router's own length bound, which routes it first and
lets other nets give way (a net counts as detoured at twice its span and 150 µm over it). After
the first detailed route the pins over the limit fell from 75 to 22, and a round then found none.

The plain repair rounds still left the lane 0 reciprocal (remainder_q[1] to remainder_q[2]) 0.571 ns
short, and the four ECO rounds on the sign-off's parasitics did not move it. The router's own
repair of routed timing, which routes each round's changes and takes back a round that loses,
took that layout to +0.414 ns with no slew or load miss and no routing marker. The routing stage
now runs it after the first detailed route and leaves hold, and the scan_en and test_mode trees,
to the plain rounds.

Two smaller changes came out of the same runs. The rounds count slew and load misses with
scan_en and test_mode free, as the sign-off does: on the first finished layout the sign-off found
11 scan_en tree buffers' inputs at 0.547 ns against the 0.5 ns limit, which the rounds had not seen
with the case analysis in place. The trees above their leaf buffers now have a fanout of 12, not
20. And the rounds repair slew with a 5% margin instead of the placement's 25%: with 25% a round
that found five pins over changed 375 cells, and routing them drew 194 misses.

Clock tree
----------

Each port gate stands where the clkbuf_2 beside the memory clock pin stood, on the leaf of the
memory's read-data registers. Its delay, 0.35 ns at the slow corner, is all of the memory's lag
behind those registers, against about 0.25 ns for the clkbuf_2. The branch balancing sees a
branch's sinks through clock buffers and inverters, so the gate hid the memory clock pins from it,
and the branches were evened out against registers alone. On the first finished layout:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at ss_100C_1v60
     - Skew at ss_100C_1v60
   * - gates hidden from the balancing, pad limit 120, register gates
     - 3.603 ns at u_eigen_ram0 clk0
     - 0.827 ns
   * - memory clock pins counted through their gate, pad limit 240, balance goal 0.40 ns
     - 3.461 ns at u_capture_ram1 clk0
     - 0.707 ns

The balancing now counts a memory clock pin behind its port gate as a sink of the gate's branch, so
the early branches are padded against the memory clocks; it took 66 pads, where the limit of 120
had stopped it before. A memory's read-data registers in a branch of their own, tried once, gave a
branch head net that the router took 2 mm round the west upper channel, and 4.07 ns of insertion,
so they stay in their tap's branch. A balance goal of 0.30 ns with sdlclkp_1 port gates changed
the tree enough that the routed repair rounds no longer converged (−3.5 ns after round 2), and
weaker leaf drivers or faster gates, tried in the ECO stage, moved the ends the wrong way, so the
goal stays 0.40 ns and the gates sdlclkp_2.

The last 7 ps are closed in the ECO stage on the routed layout. At the slow corner's late
arrivals the sinks ran from 2.892 to 3.634 ns. The stage puts a clkbuf_2 ahead of each leaf driver
whose registers come more than 0.62 ns before the latest sink, where the pad (0.27 ns, taken as
0.32) makes no register or memory clock the latest sink and keeps each read-data register ahead of
its memory's clock by the capture margin. A read-data register that no pad fits, and that lies more
than 0.72 ns before the latest sink, moves onto the leaf of its own memory's port gate. A first
version that padded leaves with read-data registers regardless left u_eigen_ram0's capture 6 ps
past its margin; one that moved every such register took 51 registers and left 0.764 ns; and one
that moved the 19 within 0.71 ns met skew (0.688 ns) but put 24 clock pins of u_eigen_ram2's gate
leaf at up to 189 ps of slew at the typical corner, over the sign-off's 150 ps.

.. list-table::
   :header-rows: 1

   * - Clock at the end of the flow
     - ss_100C_1v60 insertion / skew
     - tt_025C_1v80 insertion / skew
     - ff_n40C_1v95 insertion / skew
   * - finished layout, before the ECO stage
     - 3.461 / 0.707 ns
     - 1.903 / 0.386 ns
     - 1.256 / 0.260 ns
   * - after the ECO stage: 33 pads, 8 read-data registers moved
     - 3.461 / 0.686 ns
     - 1.903 / 0.370 ns
     - 1.256 / 0.248 ns

These are `make clock-final` figures, estimates because the SRAM clock pins rest on typical-only
models. The ECO stage found no setup, hold, slew or load miss after the pads, and the sign-off's
slack, clocks and electrical checks passed on that layout.

Placement regions
-----------------

With the side channels held to 30%, the half-spines stood at 0.659 and 0.708 after placement,
over their 0.65 target, and CI's floorplan check failed on them. The routed layout met every
sign-off check at that density, so the half-spines' target is now 0.72.

Register gates in the wrappers
------------------------------

A gate of its own for each wrapper's address, write-data and mask registers, opened by the port's
request, was tried as the idle loading of those registers. It adds a clock tree that runs the
length of each memory channel beside the read-data registers' tree, and the raw overflow with it
was 518 against 226 without it, with the side channels held to 30% in both. Enables on the
registers instead, the other form tried, put a multiplexer before each of the 45 registers and
buffered the enable across the channel; that run's first detailed route left 194 pins over the
slew limit. The release 1.1.1 power breakdown (runs/power-01.rst) shows that those registers
change their outputs in only 1 to 3% of the edges that clock them, so an enable saves almost
nothing; the gate would save their clock power, about 1.2 mW (estimate). Neither form is in
release 2.0, and the registers load in every cycle as in release 1.1.1.

Not checked here
----------------

The figures above are the flow's own, on OpenROAD's extraction with the sign-off's rules. The
whole sign-off of the kept flow is in runs/release-2.0.rst. The runs used to find the cause are
not repeatable from this checkout: they ran intermediate versions of the scripts.
