signoff-07: the widened crossing channel, the judged layout, SIGNOFF PASS
===========================================================================

The flow of runs/closure-02.rst (u_fft_bank0 two grid steps lower, routed extraction by OpenROAD,
routed rounds that repair only what they find short, each synchronizer's stages on one clock leaf)
built the layout from synthesis at the default 8 threads (`make eco gds clock-final`). The first
detailed route left no pin over the slew or load limit, with setup +1.072 ns and hold +0.085 ns on
the flow's extraction, so no routed round repaired anything. The timing checks alone on the
finished layout (build/signoff/eco-input) passed slack and every electrical item, and failed only
on the pending rows of runs/signoff-06.rst, under which nothing failed any more; those rows were
removed. The ECO then changed no cell. The sign-off configuration judges the ECO's layout
(`[vars] layout = "eco"`), which here has the finished layout's cells and wires.

Whole sign-off (`signoff run signoff/mtse.toml --record -j 8`, 17 minutes):

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  lvs          11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        48 of 48 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 534 of 20322 compare points rest on 20000 random cycles
    PASS  goals        5 of 5 items passed
    figures: bench_spectrum_interval_cycles=15351 bench_spectrum_latency_cycles=17913
             bench_butterfly_latency_cycles=8 synth_cells=36761 die_area_um2=3.2768e+06
             cell_area_um2=5.4988e+05 wire_length_um=2.2931e+06 power_mw=84.001 period_ns=13.02
             setup_slack_ns=1.0733 hold_slack_ns=0.082737
    SIGNOFF PASS mtse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing: setup +1.073 ns at ss_100C_1v60 in func (u_weighting.g_lane[0].u_lane.ratio_sum_q to
u_ratio.exponent_sum[9]), +3.630 at tt and +4.551 at ff; hold +0.083 ns at ff_n40C_1v95 (smp_q[15]
to u_capture.port_sample[31]), +0.137 at tt and +0.265 at ss; shift mode +16.433 ns setup and the
same hold. Electrical: the worst slew at the slow corner is 0.481 ns against 0.5 ns, at the scan
enable pin of a weighting register, and the least load slack 16.5 fF at an SRAM read-data pin.
Other figures: cell area 549,877 µm² in 56,069 cells, utilization 89.6% with macros and taps, wire
190 mm shorter than in runs/signoff-06.rst (2,293 mm against 2,484 mm), lines 99.4% and branches 99.2% covered,
mutants 96.7% and 80%, static IR drop 0.1875% (3.4 mV), power 84.0 mW with 56.3 mW in the SRAMs,
clock_skew_ns 0.528 and clock_latency_ns 3.035 by the sign-off's own measure, port skew 0.277 ns,
clock slew 113 ps against the sign-off's 150 ps. Power, IR drop and every path that touches an SRAM
rest on the typical-only SRAM views and are estimates.

Own checks on the same layout, each run after the flow: `make check-cells`, `make check-hold`
(0.75%: 864 hold buffers, 4,073.9 µm²), `make check-floorplan` (densities: band 0.299, half-spines
0.619 and 0.640, side channels 0.437 to 0.488, centre channels 0.433, 0.146 and 0.104), `make
scan-sim`, `make xcheck`, `make clock-final` (insertion 3.265, 1.820 and 1.207 ns and skew 0.578,
0.335 and 0.222 ns at ss, tt and ff, every register and SRAM clock pin), `make handoff`, `make
pin-order`, `make check-abstract`, `make check-handoff-cells`, `make check-models` (every corner, 326
port checks and 4 insertion limits, no failure) and `make area-report` passed, and `make own-faults`
passed 19 of 19. The area breakdown is in runs/area-03.rst.
