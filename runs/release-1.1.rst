release-1.1: make signoff from a clean clone of commit 6b27e9f
================================================================

`git clone` of the repository at commit 6b27e9f into a new folder, then `make signoff` with only
PATH and PDK_ROOT set and an empty HOME, at the default 4 threads (8 for layout). The run took 80
minutes (23:36 to 00:57), of which the rebuild of the release 1.0 layout took 6 minutes (369 s), the
metal-only ECO under 2 and the whole sign-off about 40. CI (`bash .ci/run`) ran from another
clean clone of the same commit afterwards and passed in 21.3 minutes. `make release-1.0` found the
rebuilt 1.0 layout equal to the released one:

.. code-block:: text

    release-1.0: eco.def matches, sha256 4625c2bad89900c62afdf0604a65e21386b9622b02ca622e118fb54463876dc3
    release-1.0: eco.gds matches, sha256 bae8db010d0856f78c151b63e82bd27a76154633a9fac99bf6ec382148bc91f6, with its write dates set to the release's

The ECO's layout, build/layout/metal_eco.def, equals byte for byte the one that runs/eco-01.rst
and runs/signoff-08.rst judged. The sign-off with the release bars
(`signoff run signoff/mtse.toml --release -j 4`):

.. code-block:: text

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        48 of 48 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 535 of 20322 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed
    figures: bench_spectrum_interval_cycles=15351 bench_spectrum_latency_cycles=17913
             bench_butterfly_latency_cycles=8 synth_cells=36932 cell_area_um2=5.4988e+05
             wire_length_um=2.3e+06 power_mw=84.008 period_ns=13.02 setup_slack_ns=1.0734
             hold_slack_ns=0.0831 timed_endpoints=31486 exceptions=14 excepted_endpoints=442
    SIGNOFF PASS mtse: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv, which the run of
runs/signoff-08.rst wrote, and found them equal. The frozen check gave cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 75 against the release 1.0
layout.

Own checks of the same run, in the order `make signoff` runs them, each cut to its verdict line
(the clock figures of the three corners joined on one line):

.. code-block:: text

    sign-off: cell_area_um2 549,877.4 um2 in 56,069 cells, this table 549,877.4 um2 in 56,069 cells of metal_eco (0.0000% off)
    area: PASS
    check_cells: PASS, every instance is approved or an SRAM macro
    check_hold_buffers: 864 hold buffers, 4073.9 um2 of 545769.7 um2 of standard cells, 0.75% (limit under 8%)
    ok: utilization 46.12% at the floorplan (413129 um2 of cells over 895779 um2), target 46%
    ok: 8 chains of 821 to 822 flops, domains grouped, lock-up latches at each change, 49 spare flops left out
    scan-sim: PASS in 1.2 s
    deselect-sim: PASS in 1.9 s
    xcheck: PASS in 0.4 s
    PASS: clock clk at slow (insertion 3.265 ns, skew 0.575 ns), typical (1.820, 0.334), fast (1.207, 0.221)
    pin_order: wrote 175 pins and 104 straps to build/handoff/mtse_pins.csv
    check_abstract: PASS, the abstract matches the layout
    check-handoff-cells: PASS, the script writes the same 343 cells
    check-release-1.0-views: build/handoff/mtse_pins.csv equals the release 1.0 pin order
    compare_abstracts: pin test_mode has other antenna figures, from the wires of its net
    compare_abstracts: PASS, 177 pins, the outline and the obstructions equal those of build/release-1.0/build/handoff/mtse.lef
    model check ss_100C_1v60: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check tt_025C_1v80: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check ff_n40C_1v95: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    own-faults: 25 passed, 0 failed
    signoff: the sign-off command and every own check passed

The timing models read at most 5.3 ps optimistic on any arc (cfg_wdata[4] setup at ss_100C_1v60)
and at most 10.7 ps pessimistic (cfg_rdata[13], latest output), and their clk insertion is
pessimistic by 0.168, 0.129 and 0.087 ns at ss, tt and ff. The lines above are short excerpts of
the run's output; the full log was not kept in the repository.
