signoff-08: release 1.1, the metal-only ECO's layout, SIGNOFF PASS
===================================================================

The judged layout is the metal-only ECO of runs/eco-01.rst on the release 1.0 layout, which
`make release-1.0` rebuilt from the history and checked against its recorded sums. The sign-off
configuration judges it (`[vars] layout = "metal_eco"`), with a `[frozen]` table that starts from
the release 1.0 layout, and files.synth is the synthesis of the 1.1 RTL (36,932 cells, against
36,761 for release 1.0), which the equivalence check compares with the layout's netlist.

Whole sign-off (`signoff run signoff/mtse.toml --record -j 8`, 22 minutes, CI's run beside it):

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  frozen       7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        48 of 48 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 535 of 20322 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        5 of 5 items passed
    figures: bench_spectrum_interval_cycles=15351 bench_spectrum_latency_cycles=17913
             bench_butterfly_latency_cycles=8 synth_cells=36932 cell_area_um2=5.4988e+05
             wire_length_um=2.3e+06 power_mw=84.008 setup_slack_ns=1.0734 hold_slack_ns=0.0831
             cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=75
    SIGNOFF PASS mtse: 30 passed; not applicable: rebuilt, levels, faults, record

The run wrote its figures to runs/signoff.csv, with which the release run's record check compares.

============================================  ===================  ===================
Figure                                        Release 1.0          This run
============================================  ===================  ===================
Setup, func, ss_100C_1v60                     +1.073 ns            +1.073 ns
Hold, func, ff_n40C_1v95                      +0.083 ns            +0.083 ns
Setup / hold, shift                           +16.433 / +0.083 ns  +16.434 / +0.083 ns
Worst slew, ss_100C_1v60 (limit 0.5 ns)       0.481 ns             0.496 ns
Cell area, cells                              549,877 µm², 56,069  549,877 µm², 56,069
Wire                                          2,293.1 mm           2,300.0 mm
Power (estimate)                              84.0 mW              84.0 mW
Static IR drop (estimate)                     0.1875%              0.1875%
Lines / branches covered                      99.4% / 99.2%        99.5% / 99.4%
Mutants caught, all / control                 96.7% / 80%          96.7% / 80%
Bench runs (top-level testbench)              11                   12
============================================  ===================  ===================

The worst path is unchanged: u_weighting.g_lane[0].u_lane.ratio_sum_q to
u_ratio.exponent_sum[9] for setup, at the slow corner. The worst slew is now the new select wire of
u_capture_ram1, at spare_21_and_or/A1, 4 ps under the limit (runs/eco-01.rst). The gatesim check
ran every testbench run, test_mode_deselect included, on the synthesized and the final netlist from
four start states each. The sign-off's own clock figures: clock_skew_ns 0.527, clock_latency_ns
3.035, port skew 0.276 ns, clock slew 113 ps. Power, IR drop and every path that touches an SRAM
rest on the typical-only SRAM views and are estimates.

Own checks on the same layout, each run after the flow: `make check-cells`, `make check-hold`
(0.75%: 864 hold buffers, 4,073.9 µm², as in release 1.0, since the ECO added none), `make
check-floorplan` (on the release 1.0 placement, every density as in runs/signoff-07.rst), `make
scan-sim`, `make deselect-sim`, `make xcheck`, `make clock-final` (insertion 3.265, 1.820 and 1.207
ns and skew 0.575, 0.334 and 0.221 ns at ss, tt and ff), `make handoff`, `make pin-order`, `make
check-abstract`, `make check-handoff-cells`, `make check-release-1.0-views` (pin order equal to
release 1.0's, the abstract's pins, outline and obstructions equal, test_mode's antenna figures
changed), `make check-models` (every corner, 326 port checks and 4 insertion limits, no failure) and
`make area-report` (the metal ECO stage adds no area) passed, and `make own-faults` passed 25 of
25, the new cases included: the release 1.0 sums on a DEF and a GDS with one bit flipped, the
release 1.0 view check on a moved pin and a renumbered pin, test_mode_deselect on the release 1.0
RTL and `make deselect-sim` on the release 1.0 routed netlist.
