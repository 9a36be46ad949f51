route-05: layouts with the squarer inputs held and the wrappers' register gates
===============================================================================

Release 2.0 cuts two more kinds of idle switching than its port gates. The eigenspectrum
squarers' inputs are held at zero outside the unload, and each gated port 0's wrapper registers
are clocked through a register gate that opens at a request, the access after it and the read
data's capture (Telluride-MTSE specification, Units and Port clocks). Each run below built every
stage of the layout at 8 threads, with the flow of runs/route-04.rst, the first four from an empty
build folder and the last after a change of the flow's settings, and was judged by the ECO
stage's own timing, the project's clock script and a sign-off run of the power check alone. The
comparison row is the clean `make signoff` run of commit 5a16072 (runs/release-2.0.rst).

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Raw overflow at the first routing repair
     - Route
     - After the ECO stage, slow corner
     - Clock at ss_100C_1v60, insertion / skew
     - power_mw
   * - release 2.0 as first declared (port gates only), for comparison
     - 1,293
     - 380 s
     - +0.223 / +0.053 ns
     - 3.461 / 0.686 ns
     - 69.669
   * - squarer inputs held
     - 107
     - 172 s
     - +0.127 / +0.081 ns
     - 3.379 / 0.656 ns
     - 66.925
   * - and register gates, each copy at the tap nearest its registers
     - 406
     - 402 s
     - +0.791 / +0.095 ns, one pin at 0.512 ns over the 0.5 ns slew limit
     - 3.471 / 0.658 ns
     - 64.088
   * - and register gates, each wrapper's registers kept at its memory's tap
     - 732
     - 751 s
     - +0.117 / +0.095 ns; before the ECO one clock pin at 150.27 ps over the 150 ps limit
     - not measured, run stopped
     - not measured
   * - register gates at the nearest tap, and the ECO's slew mend
     - 406
     - 408 s
     - +0.790 / +0.095 ns, no pin over a limit
     - 3.470 / 0.658 ns
     - 64.088

The overflow figure is the global router's report when the routing stage's first repair starts
incremental routing (GRT-0752), the same point in each run. Every layout routed with no marker
left.

Register gates
--------------

The flow's clock script treats each register gate as it treats a unit gate: a copy stands at each
tap that the wrapper's registers go to. The registers of u_taper_ram and u_capture_ram0 split
between two taps, so those two wrappers have two copies each. Keeping every wrapper's registers
at the tap of its memory's clock pin gave one copy each, but the whole group then hung from one
end of its channel: the raw overflow rose from 406 to 732, routing took 751 s instead of 402 s,
setup after the ECO fell to +0.117 ns, and u_eigen_ram3.p0_wdata_q[5] had a clock slew of
150.27 ps at the typical corner. The nearest-tap form stays. The port gate hangs on a leaf of the
copy that drives the memory's read-data registers, so a gated macro clock passes two gates. Its
insertion delay sets the slow corner's figure, 3.470 ns at u_capture_ram1's clock pin, 0.030 ns
under the limit.

Slew mend in the ECO stage
--------------------------

The first register-gate layout ended the ECO stage with one pin over the slew limit in all five
rounds:

.. code-block:: text

    u_fft.u_butterfly.real_cosine_low[16]$_DFF_P_/D    0.50    0.51   -0.01 (VIOLATED)
    eco round 5: setup 0.791 ns, hold 0.095 ns, 1 slew and 0 load misses

A buf_8 (load_slew74809) at (715, 398) µm drove 0.19 pF of wire to that register at (278, 453) µm
and an antenna buffer. The repairs time a routed net on its global route's estimate, which read
the net under the limit less the 10% margin, so no round changed it. The ECO stage now keeps the
pins that each round's report lists over the slew limit, and after the round's repairs drives
each one that stands more than 100 µm from its driver through a buf_4 halfway along. On the same
layout the first round buffered the register's D pin and the input of the buffer before it (517
and 496 µm from their drivers), and the second round found no pin over any limit.

Whole sign-off of the last layout
---------------------------------

`signoff run signoff/mtse.toml --record` on the last layout, in the working checkout at commit
818053f with 8 jobs, passed every check and wrote its figures to runs/signoff.csv:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 364 s
    PASS  slack        48 of 48 items passed, 364 s
    PASS  clocks       16 of 16 items passed, 674 s
    PASS  mutants      2 of 2 items passed, 1134 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=36755 ... cell_area_um2=5.5075e+05 wire_length_um=2.5074e+06
             power_mw=64.088 period_ns=13.02 setup_slack_ns=0.79155 hold_slack_ns=0.093396
    SIGNOFF PASS mtse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its clock slew at the typical corner was 149.99 ps at u_taper_ram.p0_rdata[15]'s clock pin, against
the 150 ps limit, and its worst data slew 0.4676 ns at the slow corner. Two own checks failed on
that layout: the power breakdown found no group for the two eco_slew_buf cells, and the area
breakdown left the register gates' copies and the ECO's clock leaf pads unclassified (it passed).
Both scripts now count them. Of the mutants, 110 survived the testbench (one 32x512 select stuck
at 0, which selects and clocks those memories in every cycle). The wrapper register clock watch
now holds each select to the requests and kills it (tests/mutants/README.rst).

Not checked here
----------------

The register-gate layouts other than the last were not taken through a whole sign-off run. The
power figures rest on the SRAMs' typical-only views and are estimates.
