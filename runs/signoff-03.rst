signoff-03: whole sign-off of the finished layout with spare cells and fitted wire values
==========================================================================================

The RTL of commit 50e721d was taken with the flow of this change at eight threads through spare
cells, placement, the clock tree, repair, routing with the routed repair rounds on the sign-off's
rules, and fill (`make final gds`, about 15 minutes). The ECO on the sign-off's parasitics was run
too, and its layout read −1.418 ns of setup and 24 pins over the slew limit at the sign-off's
timing checks (`--only slack,electrical -D layout=eco`), against −0.519 ns and 28 pins before it
(runs/closure-01.rst), so the configuration now judges the finished layout (`[vars] layout =
"final"`, `SIGNED_STAGE = final`).

Whole sign-off (`signoff run signoff/mtse.toml --record -j 8`, 17 minutes), with the two open
items in signoff/pending:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 28 pins over; worst antbuf112117/A 1.882 ns (at most 0.5),
                 load_slew112033/A 1.851 ns (at most 0.5)
    OPEN  slack        47 of 48 items passed
            fail setup/func/ss_100C_1v60: -0.51893 ns (at least 0),
                 u_weighting.g_lane[1].u_lane.u_denominator.sum_mantissa[4]$_DFF_P_/Q to
                 u_weighting.g_lane[1].u_lane.u_reciprocal.remainder_q[1][15]$_DFF_P_/D;
                 5 of 15021 endpoints miss, by 1.619 ns in all
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 156 pin shapes on met5
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 536 of 20322 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: bench_spectrum_interval_cycles=15351 bench_spectrum_latency_cycles=17913
             bench_butterfly_latency_cycles=8 synth_cells=36761 die_area_um2=3.2768e+06
             cell_area_um2=5.5082e+05 power_mw=84.253 period_ns=13.02 setup_slack_ns=-0.51893
             hold_slack_ns=0.095256
    SIGNOFF OPEN mtse (not signed off): 27 passed; open: slack, electrical; not applicable:
             frozen, rebuilt, levels, faults, record

The lines above are an excerpt, and runs/signoff.csv holds the recorded figures. Every other check
passed, the spare cells included: placement, DRC and LVS read them as ordinary cells, structure and
crossings found nothing to list, and the sign-off needed no entry for them. The setup miss and its
cause are in runs/closure-01.rst, and the slew misses sit on repeaters that the routed repair rounds
added (runs/correlation-01.rst).

Other figures of the run: lines 99.4% and branches 99.2% covered, mutants 96.7% and 80% (control)
caught, static IR drop 0.213% (3.8 mV), power 84.3 mW with 56.3 mW in the SRAMs, clock_skew_ns
0.490 and clock_latency_ns 3.067 by the sign-off's own measure, port skew 0.232 ns, clock slew
114 ps, utilization 89.6% with macros and taps. Power, IR drop and every path that touches an SRAM
rest on the typical-only SRAM views and are estimates.

Own checks on the same layout: `make check-cells` and `make check-handoff-cells` passed,
`make check-hold` read 0.88% (1,064 hold buffers, 4,837.1 µm², 588 spare cells left out),
`make check-floorplan` passed with the half-spines' ceiling at 0.66 (east half-spine 0.653,
Telluride-MTSE physical design, Half-spines and regions), `make clock-final` passed at every corner
(3.347 ns of insertion and 0.678 ns of skew at the slow corner), `make check-abstract` and
`make check-models` passed (runs/models-02.rst), and `make area-report` reconciled
(runs/area-02.rst).

Not run on this layout: `make signoff` from a clean clone, and the sign-off with `--release`,
which cannot pass while items stand open.
