signoff-02: the ECO on the sign-off's parasitics, and the first SIGNOFF PASS
============================================================================

The RTL of commit 50e721d (reciprocal's first stage by comparison, runs/layout-place-03.rst),
synthesized with the derate of commit 8d970cd, was taken with the committed flow at eight threads
through the floorplan at its frozen outline, placement, the clock trunk, repair, routing and fill
(`make synth place cts post-cts route final`, about three minutes in all). The flow's own timing
of the filled layout read −0.050 ns of setup at the slow corner.

ECO input. The sign-off's timing checks alone on that layout
(`signoff run signoff/mtse.toml --only slack,electrical -D layout=final`, 2 minutes) gave:

.. code-block:: text

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew87741/A 0.5267 ns (at most 0.5)
    OPEN  slack        47 of 48 items passed
            fail setup/func/ss_100C_1v60: -0.090637 ns (at least 0), u_weighting.sigma_q[11]$_DFFE_PP_/Q
                 to u_weighting.u_noise.sum_row[6]$_DFF_P_/D; 5 of 15024 endpoints miss, by 0.2449 ns in all

ECO, first version (setup margin 0.05 ns, setup repair free to size cells down). On the sign-off's
parasitics it repaired 10 slew and 1 capacitance violations and setup to +0.057 ns by its own
reckoning. The timing checks then read −0.0135 ns on one endpoint of the same path, and three pins
at 0.519 ns: setup repair had sized `u_denominator._0589_` down from o21ai_1 to o21ai_0.

ECO as committed (commit a8701d1): setup margin 0.1 ns, no sizing down in setup repair, and a
second repair of slew and load after it. 84 cells new or resized, 160 nets routed again, no
router marker, no antenna violation. The timing checks then passed both groups (setup +0.025 ns,
hold +0.092 ns), and the three pending rows of the earlier layout were taken out.

Whole sign-off of the ECO's layout (`signoff run signoff/mtse.toml --record -j 8`, 18 minutes):

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  bench        15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 535 of 20322 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    figures: bench_spectrum_interval_cycles=15351 bench_spectrum_latency_cycles=17913 synth_cells=36761
             die_area_um2=3.2768e+06 cell_area_um2=5.3128e+05 power_mw=84.098 period_ns=13.02
             setup_slack_ns=0.024793 hold_slack_ns=0.091954
    SIGNOFF PASS mtse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All 29 judged checks passed; the lines above are an excerpt, and runs/signoff.csv holds the
recorded figures. Other figures of the run: lines 99.4% and branches 99.2% covered, mutants
96.7% and 80% (control) caught, static IR drop 0.196% (3.5 mV), clock_skew_ns 0.689 and
clock_latency_ns 3.066 by the sign-off's own measure, clock slew 120 ps, utilization 88.97% with
macros and taps. Power, IR drop and every path that touches an SRAM rest on the typical-only SRAM
views and are estimates.

Setup slack per corner in func: +0.025 ns (ss), +3.666 ns (tt), +4.578 ns (ff); hold: +0.304,
+0.152, +0.092 ns. In shift: setup +16.664, +18.064, +18.630 ns; hold +0.325, +0.152, +0.097 ns.

Own checks on the same layout: `make check-cells` PASS (54,720 instances of 195 cell types in the
netlist), `make check-hold` PASS (1,180 hold buffers, 5,521.5 µm² of 531,279.5 µm², 1.04%),
`make check-floorplan` PASS, `make scan-sim` PASS (8 chains of 821 to 822 flops, one lock-up
latch), `make xcheck` PASS, `make own-faults` 13 of 13, and `make clock-final`: 3.093 ns of
insertion and 0.487 ns of skew at the slow corner, 1.787 and 0.319 ns at the typical and 1.249
and 0.242 ns at the fast corner, no read-data register clocked after its memory.

The mutants that survive are listed in the README with the reason each is left.

Reproduction. `make signoff` from a clean clone at commit 2e063f9, with only PATH set in the
environment, rebuilt everything from synthesis to the ECO and GDS (the ECO's input verdict was the
same −0.090637 ns on 5 endpoints), and ended in SIGNOFF PASS with 30 checks passed, the record
check among them (18 of 18 figures within its bounds of runs/signoff.csv), and then every own
check passed. It took 50 minutes, side by side with a CI run.
