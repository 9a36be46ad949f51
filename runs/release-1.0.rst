release-1.0: make signoff from a clean clone of commit 4ac85e3
================================================================

`git clone` of the repository at commit 4ac85e3 into a new folder, then `make signoff` with only
PATH and PDK_ROOT set and an empty HOME. The run took 48 minutes (18:33 to 19:22), of which the
whole sign-off took 30 minutes; CI (`bash .ci/run`) ran from another clean clone of the same commit
at the same time and passed in 13.2 minutes. It rebuilt the judged layout byte for byte: its
route.def and eco.def equal those of runs/signoff-07.rst, and the ECO changed no cell.

The sign-off with the release bars (`signoff run signoff/mtse.toml --release -j 8`):

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  crossings    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        48 of 48 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    figures: bench_spectrum_interval_cycles=15351 bench_spectrum_latency_cycles=17913
             bench_cycles=1.2008e+05 bench_butterfly_latency_cycles=8 synth_cells=36761
             die_area_um2=3.2768e+06 core_area_um2=3.1751e+06 cell_area_um2=5.4988e+05
             wire_length_um=2.2931e+06 power_mw=84.001 period_ns=13.02 setup_slack_ns=1.0733
             hold_slack_ns=0.082737 timed_endpoints=31497 exceptions=14 excepted_endpoints=442
             max_delays_ns=13
    SIGNOFF PASS mtse: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv, which the run of
runs/signoff-07.rst wrote, and found them equal.

Own checks of the same run, in the order `make signoff` runs them, each cut to its verdict line
(the floorplan check's region densities joined on one line):

.. code-block:: text

    area: PASS (549,877.4 um2 in 56,069 cells, 0.0000% off the sign-off's count)
    check_cells: PASS, every instance is approved or an SRAM macro
    check_hold_buffers: 864 hold buffers, 4073.9 um2 of 545769.7 um2 of standard cells, 0.75% (limit under 8%)
    ok: utilization 46.12% at the floorplan, target 46%
    ok: 175 pins on met2 along the north edge in the specification's order, clk on the centre line
    ok: band 0.299, half-spines 0.619 and 0.640, channels 0.104 to 0.488, against 0.45, 0.65, 0.51
    ok: 8 chains of 821 to 822 flops, domains grouped, lock-up latches at each change, 49 spare flops left out
    scan-sim: PASS
    xcheck: PASS
    PASS: clock clk at slow (insertion 3.265 ns, skew 0.578 ns), typical (1.820, 0.335), fast (1.207, 0.222)
    pin_order: wrote 175 pins and 104 straps to build/handoff/mtse_pins.csv (while the views were built)
    check_abstract: PASS, the abstract matches the layout
    check-handoff-cells: PASS, the script writes the same 343 cells
    model check ss_100C_1v60: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check tt_025C_1v80: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check ff_n40C_1v95: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    own-faults: 19 passed, 0 failed
    signoff: the sign-off command and every own check passed

The timing models read at most 5.3 ps optimistic on any arc (cfg_wdata[4] setup at ss_100C_1v60)
and at most 10.6 ps pessimistic (cfg_rdata[13], latest output), and their clk insertion is
pessimistic by 0.177, 0.134 and 0.090 ns at ss, tt and ff. The lines above are short excerpts of
the run's output; the full log was not kept in the repository.
