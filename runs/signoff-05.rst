signoff-05: the finished layout with the cell LEF's SET_B port fixed, setup met and DRC clean
=============================================================================================

The flow of runs/signoff-04.rst, reading the run-time cell LEF in which the bare li1 port of the
sdfstp cells' SET_B is an obstruction, rebuilt the layout at eight threads (`make views final gds`).
The flow read setup +1.060, +0.939 and +0.357 ns and 72, 51 and 31 pins over the slew limit at the
start of routed rounds 1 to 3.

Whole sign-off (`signoff run signoff/mtse.toml --record -j 8`, 17 minutes):

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  routing      6 of 6 items passed
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 31 pins over; worst load_slew68492/A 1.629 ns (at most 0.5),
                 ANTENNA_91/DIODE 1.601 ns (at most 0.5)
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 533 of 20322 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    figures: bench_spectrum_interval_cycles=15351 bench_spectrum_latency_cycles=17913
             bench_butterfly_latency_cycles=8 synth_cells=36761 die_area_um2=3.2768e+06
             cell_area_um2=5.5982e+05 power_mw=84.345 period_ns=13.02 setup_slack_ns=0.472538
             hold_slack_ns=0.09637
    SIGNOFF OPEN mtse (not signed off): 28 passed; open: electrical

Setup and hold pass at every corner (+0.473 ns at ss_100C_1v60, worst at lane 1's
u_reciprocal.remainder_q[1][14]; +0.096 ns at ff_n40C_1v95), and the DRC deck finds nothing. The
one open check is the slew limit: 31 pins at the slow corner (29 at tt, 13 at ff), on nets that cross
the centre column and are taken round the crowded channel between u_capture_ram1 and u_fft_bank0
(runs/closure-01.rst). Other figures: lines 99.4% and branches 99.2% covered, mutants 96.7% and
80%, static IR drop 0.233% (4.2 mV), power 84.3 mW with 56.3 mW in the SRAMs, clock_skew_ns
0.464 and clock_latency_ns 2.974 by the sign-off's own measure, port skew 0.232 ns, clock slew
147 ps against the sign-off's 150 ps, cell area 559,816 µm², utilization 89.9% with macros and
taps. Power, IR drop and every path that touches an SRAM rest on the typical-only SRAM views and
are estimates.

Own checks on the same layout: `make check-cells`, `make check-floorplan`, `make scan-sim` and
`make xcheck` passed; `make clock-final` failed at the slow corner with 0.735 ns of skew against
the specification's 0.7 ns (3.327 ns of insertion, the earliest register u_fft_bank0.p0_wdata_q at
2.593 ns and the latest sink the clock pin of u_capture_ram1), and passed at tt (1.836 / 0.402 ns)
and ff (1.222 / 0.273 ns). The skew stands in signoff/pending. Two tries on copies of the same
placement did not help: a tighter branch balance (0.30 ns in place of 0.40) evened the branches no
better (0.757 ns) and broke setup in the routed rounds, and a 0.1 ns skew bound on the tree builder
stopped in routing. The hand-off views and their checks are in runs/models-02.rst and
runs/area-02.rst.

ECO. The ECO stage on the sign-off's parasitics of this layout (`make eco`) changed 66 cells and
routed 104 nets again; its layout read 12 pins over the slew limit and 1 over its load limit at the
sign-off's timing checks, with setup met, so the configuration judges the ECO's layout again
(runs/signoff-06.rst). A second ECO round on that layout brought the slew misses to 6 and broke
setup in u_capture's power sum (−0.286 ns), and was not kept.
