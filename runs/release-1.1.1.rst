release-1.1.1: make signoff in an unpacked source archive of commit a05ca78
===========================================================================

`git archive` of commit a05ca78 was unpacked into an empty folder with no .git, beside the
project's shared folder as a checkout is, and its build/ was made a link to an empty folder under
/var/cache. `make signoff` then ran with only PATH and PDK_ROOT set and an empty HOME, at the
default 4 threads (8 for layout and for the sign-off's parallel checks). It passed in 74 minutes
(4,461 s, 03:45 to 05:00). The release 1.0 layout, the ECO and the hand-off views were ready
after 15 minutes, the two sign-off runs took 17 and 21 minutes (1,047 s and 1,264 s), and the rest
went to the own checks, the own faults taking most of it. CI (`bash .ci/run`) ran from a
clean clone of the same commit at the same time and passed in 18.8 minutes (1,126 s).

The rebuilt release 1.0 layout equalled the released one, and the ECO's layout equalled release
1.1's byte for byte:

.. code-block:: text

    release-1.0: eco.def matches, sha256 4625c2bad89900c62afdf0604a65e21386b9622b02ca622e118fb54463876dc3
    release-1.0: eco.gds matches, sha256 bae8db010d0856f78c151b63e82bd27a76154633a9fac99bf6ec382148bc91f6, with its write dates set to the release's
    eco_tree: applied eco/01_test_mode_deselect/rtl.patch to 3 files
    eco_tree: applied eco/01_test_mode_deselect/tb.patch to 8 files
    49878dbc52ac60bdeffa82fba1cdf539cbbb2089b7178d6bd0b78addc0a56094  build/layout/metal_eco.def (this run)
    49878dbc52ac60bdeffa82fba1cdf539cbbb2089b7178d6bd0b78addc0a56094  metal_eco.def of the release 1.1 run

The second sum was taken from the build folder that the run of runs/release-1.1.rst left on this
machine (its metal_eco.def written at 23:43 on 25 December); that record gives no sum of its own. The synthesis of the patched RTL gave a netlist equal byte for byte to
release 1.1's synthesis of its RTL, kept from the release 1.1 work (36,941 cells by the synthesis'
count, 36,932 by the sign-off's).

Verdicts
--------

The release 1.0 layout, `signoff run signoff/mtse.toml --release -j 8`, cut to the verdict lines:

.. code-block:: text

    PASS  lock, design, size, structure, placement, equiv, grid, crossings, antenna, parasitics,
          corners, electrical, slack, routing, lvs, drc, coverage, clocks, constrained, exceptions,
          sdc, power, bench (15 of 15), macros, ir, rtl, gatesim, mutants, goals, record
            note: not a full proof: 534 of 20322 compare points rest on 20000 random cycles
    N/A   frozen       the configuration freezes nothing
    figures: synth_cells=36761 cell_area_um2=5.4988e+05 wire_length_um=2.2931e+06 power_mw=84.001
             setup_slack_ns=1.0733 hold_slack_ns=0.082737 timed_endpoints=31497
    SIGNOFF PASS mtse: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's layout, `signoff run signoff/mtse_eco1.toml --release -j 8`:

.. code-block:: text

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  frozen       7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  crossings    6 of 6 items passed, 310 s
    PASS  antenna      1 of 1 items passed, 382 s
    PASS  grid         7 of 7 items passed, 387 s
    PASS  parasitics   3 of 3 items passed, 397 s
    PASS  electrical   19 of 19 items passed, 398 s
    PASS  corners      12 of 12 items passed, 400 s
    PASS  slack        48 of 48 items passed, 401 s
    PASS  lvs          11 of 11 items passed, 542 s
    PASS  drc          3 of 3 items passed, 743 s
    PASS  constrained  19 of 19 items passed, 777 s
    PASS  clocks       16 of 16 items passed, 777 s
    PASS  exceptions   3 of 3 items passed, 777 s
    PASS  sdc          23 of 23 items passed, 777 s
    PASS  routing      6 of 6 items passed, 793 s
    PASS  macros       11 of 11 items passed, 847 s
    PASS  coverage     3 of 3 items passed, 1029 s
    PASS  bench        16 of 16 items passed, 1047 s
    PASS  rtl          7 of 7 items passed, 1050 s
            note: not a full proof: 535 of 20322 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed, 1111 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  gatesim      24 of 24 items passed, 1186 s
    PASS  mutants      2 of 2 items passed, 1264 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=36932 cell_area_um2=5.4988e+05 wire_length_um=2.3e+06 power_mw=84.008
             setup_slack_ns=1.0734 hold_slack_ns=0.0831 timed_endpoints=31486
    SIGNOFF PASS mtse_eco1: 31 passed; not applicable: rebuilt, levels, faults

The frozen check gave cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 75 against the rebuilt release 1.0 layout, and the four goals on the first four
passed. The record check of each run compared its figures with the rows of its name in
runs/signoff.csv and found them equal: the mtse rows are those of the release 1.0 run
(runs/release-1.0.rst), the mtse_eco1 rows those that runs/signoff-08.rst wrote under release 1.1's
single configuration. Both runs gave exactly those figures again.

Own checks
----------

Release 1.0 layout (`SIGNED_STAGE=eco`): area, off-list cells, hold buffers (0.75%), floorplan
and scan, scan shift, the four-state check and the clock figures (skew 0.578, 0.335 and 0.222 ns
at ss, tt and ff) passed. The ECO's layout, each cut to its verdict line:

.. code-block:: text

    sign-off: cell_area_um2 549,877.4 um2 in 56,069 cells, this table 549,877.4 um2 in 56,069 cells of metal_eco (0.0000% off)
    check_cells: PASS, every instance is approved or an SRAM macro
    check_hold_buffers: 864 hold buffers, 4073.9 um2 of 545769.7 um2 of standard cells, 0.75% (limit under 8%)
    ok: utilization 46.12% at the floorplan (413129 um2 of cells over 895779 um2), target 46%
    scan-sim: PASS in 0.9 s
    deselect: u_capture_ram0 csb0: 8428 tester and 8428 macro clock edges checked, 0 checks low, 0 unknown, 0 changes away from high
    deselect-sim: PASS in 1.3 s
    xcheck: PASS in 0.3 s
    PASS: clock clk at slow (insertion 3.265 ns, skew 0.575 ns), typical (1.820, 0.334), fast (1.207, 0.221)
    eco-eqcheck: PASSED in 71 s
    9 passed, 0 failed
    run_engine: all passed
    4 passed, 0 failed
    check_abstract: PASS, the abstract matches the layout
    check-handoff-cells: PASS, the script writes the same 343 cells
    check-release-1.0-views: build/handoff/mtse_pins.csv equals the release 1.0 pin order
    compare_abstracts: PASS, 177 pins, the outline and the obstructions equal those of build/handoff-1.0/mtse.lef
    model check ss_100C_1v60: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check tt_025C_1v80: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check ff_n40C_1v95: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    own-faults: 27 passed, 0 failed
    signoff: both sign-off runs and every own check passed

The three lines after the proof are the unit testbenches of the patched copy (`make eco-unit`:
control, engine and weighting). The equivalence proof (`make eco-eqcheck`) compared the routed netlist with the patched RTL with
scan_en held at 0 and test_mode free, and decided every compare point. The own faults include the
three new ones: a copy of the RTL patch whose first hunk names a stale line stops `make eco-tree`
(eco_patch_stale), the ECO's testbench fails on the checkout's unpatched RTL with SRAM ports
selected in test mode (bench_deselect_unpatched), and the equivalence proof fails at
u_eigen_ram0.u_macro.csb0 on a netlist with that select's OR taken out (eco_select_or_removed).

Trial run and its fix
---------------------

A first `make signoff` in the working checkout, with the layouts already built, passed both
sign-off runs but failed own-faults at the wire RC fit's good case: "45 routed nets of the DEF have
no D_NET", such as spare_15_tie_hi. The fit read the parasitics of build/signoff/mtse, which the
release 1.0 run now writes, against the ECO's DEF. The own checks now take the parasitics and
report of their own configuration's run (commit 2c12d10), and the fault script then caught its 5
faults.

Not run
-------

`make signoff` builds no placement of its own for CI's checks, so the placed netlist's equivalence
with the RTL, the early sign-off on the placed DEF and the floorplan faults ran only in CI, as did
the model self-test, the unit testbenches of the checkout's RTL and the mutant proofs. Density was
not checked by the sign-off (its drc note), the wire RC of the flow was not fitted again, and no
layout picture was drawn. The lines above are short excerpts of the run's output; the full log
was not kept in the repository.
