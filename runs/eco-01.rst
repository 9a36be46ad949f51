eco-01: release 1.1, every SRAM select held high in test mode by a metal-only change
=====================================================================================

Release 1.0 selected the SRAMs at random in a scan test, since their select registers are scan
flops and the macros are clocked in shift. Release 1.1 drives each used select pin as the OR of its
register and test_mode (doc/specification.rst, Test). The change was made on the judged layout of
release 1.0 with the spare cells that it already holds, by `make metal-eco` (flow/metal_eco.tcl,
flow/metal_eco_finish.tcl, doc/physical.rst for the method).

Start
-----

`make release-1.0` rebuilt the release 1.0 layout from commit 4ac85e3 in the repository's history
with that commit's own flow (6 minutes from an empty folder, at 4 threads for synthesis and 8 for
layout). Its eco.def, eco.odb and eco.v equal the released files byte for byte. Its eco.gds differs
from the released one only in the write dates that the GDS writer stamps on the library and its 526
structures, so the check sums the rebuilt GDS with those dates set to the released file's. The
recorded sums (flow/release_1_0.sha256) come from the build whose eco.def the release run of
runs/release-1.0.rst found equal to its own; that run recorded no sum of its own, and did not
compare the GDS.

.. code-block:: text

    release-1.0: eco.def matches, sha256 4625c2bad89900c62afdf0604a65e21386b9622b02ca622e118fb54463876dc3
    release-1.0: eco.gds matches, sha256 bae8db010d0856f78c151b63e82bd27a76154633a9fac99bf6ec382148bc91f6, with its write dates set to the release's

Spare cells used
----------------

36 of the 588 spare cells, in 18 of the 49 clusters, and the high output of the tie cell of each
cluster whose a21o is used (its second AND input): 13 cells build the 11 ORs, 7 buffers drive the
longer wires to the pins, and 16 buffers carry test_mode. No cell was added, removed, resized or moved.

==============================  =========  ===================================================
Select pin (driver)             Cluster    Cells
==============================  =========  ===================================================
u_capture_ram0 csb0 (hold buf)  21         nor2_a, inv_b (OR), buf_b (drives the pin)
u_capture_ram1 csb0 (register)  21         and_or (OR), buf_a (drives the pin)
u_taper_ram csb0 (hold buf)     40         and_or, buf_a
u_eigen_ram0 csb0 (register)    15         and_or
u_eigen_ram1 csb0 (hold buf)    7          and_or
u_eigen_ram2 csb0 (hold buf)    35         and_or, buf_a
u_eigen_ram3 csb0 (hold buf)    27         and_or, buf_a
u_fft_bank0 csb0 (register)     16         and_or, buf_a
u_fft_bank0 csb1 (hold buf)     28         nor2_a, inv_b
u_fft_bank1 csb0 (register)     4          and_or
u_fft_bank1 csb1 (register)     28         and_or, buf_a
test_mode tree                  39, 40,    buf_b of each: 39 driven by the port, then 40, 37,
                                37, 35,    35, 30, 28, 27, 26, 22, 45 (south edge), 4, 7, 12,
                                30, 28,    16, 20, 19
                                27, 26,
                                22, 45, 4,
                                7, 12, 16,
                                20, 19
==============================  =========  ===================================================

The tree builder took 27 buffers and gave back 11 that led nowhere, which went back on their tie
nets with their do-not-touch mark, so those nets keep their wires.

Routing
-------

75 nets were routed again: the 11 select nets, the new nets to the pins and between the cells of
each OR, the test_mode port net and the 16 nets of its tree, the tie nets whose cells were taken,
and the new tie-high nets. They held 696.9 µm of wire before and 7,619.0 µm after, 6,922 µm added;
the sign-off's total wire went from 2,293.1 mm to 2,300.0 mm. Every other routed net (58,586) was
held as special wiring while they were routed, and the router left no marker; the spliced layout
has no wiring fault and no antenna violation. The frozen check of the sign-off (runs/signoff-08.rst)
gives:

.. code-block:: text

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 75
    frozen ports, placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes each

.. image:: eco-01-nets.png
   :width: 600
   :alt: The nets routed again, in yellow, down the two channel columns, with the spare cells used in red

The picture (`make eco-picture`) shows the routed nets over the macros: the test_mode tree enters
at the north edge east of centre, runs down the east channel column, along the south edge and up
the west one.

Trial runs before the kept script, each on the same start:

======================================  ======================================================
Trial                                   Result
======================================  ======================================================
Incremental route of the touched nets,  15 untouched nets routed again; a diode added by the
neighbours free                         router's antenna cure (a new cell)
The same with every other net           8 untouched nets routed again
do-not-touch
Shortest-path tree for test_mode, the   port net at 1.26 ns of slew; 1.24 ns at the first
port driving three buffers              buffer's output, a buf_2
Chain of buffers in tour order          a hop across the FFT banks routed 1,244 µm, 2.06 ns
ORs driving the pins unbuffered         csb pins at 0.50 to 0.70 ns of slew
Kept script before the select nets      u_capture_ram1's register output at 0.54 ns, its net
were held to their pins' span           routed 160.8 µm
======================================  ======================================================

Timing of the changed paths
---------------------------

Slack through each select pin, in func, on the flow's extraction (which gives the sign-off's
values), before the change and after it. Setup falls by up to 1.0 ns and stays over 10.9 ns; hold
rises at every pin. In shift test_mode holds every select high, so no path ends there.

============================  ================  ================  ================  ================
Pin                           Setup ss, before  Setup ss, after   Hold ff, before   Hold ff, after
============================  ================  ================  ================  ================
u_capture_ram0 csb0           11.894            11.169            0.100             0.288
u_capture_ram1 csb0           11.956            10.958            0.110             0.371
u_taper_ram csb0              11.862            11.020            0.139             0.379
u_eigen_ram0 csb0             12.007            11.534            0.111             0.247
u_eigen_ram1 csb0             11.822            11.334            0.157             0.299
u_eigen_ram2 csb0             11.838            11.111            0.150             0.363
u_eigen_ram3 csb0             11.815            11.041            0.150             0.367
u_fft_bank0 csb0              11.707            11.035            0.241             0.431
u_fft_bank0 csb1              11.861            11.407            0.155             0.264
u_fft_bank1 csb0              11.711            11.090            0.232             0.394
u_fft_bank1 csb1              12.001            11.223            0.106             0.324
============================  ================  ================  ================  ================

On the changed nets no pin is over the slew or load limit, with the test_mode and scan_en trees
timed. The closest is u_capture_ram1's select, whose register (a sdfstp_1) drives 151.9 µm to the
a21o of cluster 21: 0.4958 ns at ss_100C_1v60 against 0.5 ns, the worst slew of the whole block in
the sign-off. No cluster lies nearer to that register, and only 4 ps are left there.

Over the whole block the sign-off gives setup +1.073 ns at ss_100C_1v60 and hold +0.083 ns at
ff_n40C_1v95 in func, +16.434 ns and +0.083 ns in shift, as in release 1.0 to 1 ps.
`make clock-final` gives clk insertion 3.265, 1.820 and 1.207 ns and skew 0.575, 0.334 and 0.221 ns
at ss, tt and ff (estimates: the SRAM clock pins rest on typical-only views).

Test mode on the routed netlist
-------------------------------

`make deselect-sim` shifts random data through all eight chains with test_mode at 1, captures six
times with random port inputs and shifts again, four rounds, with the nine memories preloaded at
random. Every used select pin is checked at both edges of the tester clock and of its macro clock
and at every change.

.. code-block:: text

    deselect: u_taper_ram csb0: 8428 tester and 8428 macro clock edges checked, 0 checks low, 0 unknown, 0 changes away from high
    deselect: u_taper_ram memory: 0 of 512 words changed
    DESELECT PASS
    deselect-sim: PASS in 1.2 s

The same on the routed netlist of release 1.0, an own fault of `make own-faults`:

.. code-block:: text

    deselect: u_taper_ram csb0: 8428 tester and 8428 macro clock edges checked, 8445 checks low, 3186 unknown, 827 changes away from high
    deselect: u_taper_ram memory: 391 of 512 words changed
    DESELECT FAIL: 11 of 18 select pins not held high (11 seen low), 9 of 9 memories changed

The sign-off's gatesim check also ran the testbench run test_mode_deselect on the final netlist
(runs/tb-deselect-01.rst), and it passed there from four start states.

What is open
------------

- The worst slew of the block, 0.4958 ns against 0.5 ns, is on the new select wire of
  u_capture_ram1.
- The taper memory is never written at random in the RTL run; the gate-level check covers random
  writes through the real chains.
- Spare cells left: 552, with 31 clusters untouched.
