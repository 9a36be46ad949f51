release-2.0: make signoff in an unpacked source archive of commit 7a72374
=========================================================================

`git archive` of commit 7a72374 was unpacked into an empty folder with no .git, beside the
project's shared folder as a checkout is, and its build/ was made a link to an empty folder under
/var/cache. `make signoff` then ran with only PATH and PDK_ROOT set and an empty HOME, at the
default 4 threads (8 for layout and for the sign-off's parallel checks), from 16:50 on 26 December,
and passed in 58.6 minutes (3,517 s). The sign-off passed with the release bars, and every own
check passed. Release 2.0 is commit 7a72374.

The run before it, from an archive of commit 2f3ab4d in the same way, gave the same sign-off
verdicts and figures and failed one own check, power-faults (7 of 8 cases). Its case for an
unknown cell name renames the first rebuffer cell of the run, and this layout has none, so the
case renamed nothing and the breakdown failed on a spoiled netlist line instead of on the fault.
Commit 7a72374 lets the case take the first repair buffer of any of the flow's repair names and
fail plainly when there is none, and changes nothing else. CI (`bash .ci/run`) passed from a clean
clone of commit 2f3ab4d in 18.6 minutes (1,115 s), while that run went on beside it, and from a
clean clone of commit 80de199, which adds only documents to commit 7a72374, in 18.2 minutes
(1,092 s).

Both runs built the same layout, byte for byte the one that the `--record` run of
runs/route-05.rst judged:

.. code-block:: text

    d024bf945fd7155b9bf87dbbffb16cf054e5fea68e89e07b0aa735b375ea164c  build/layout/eco.def

runs/layout.png was drawn from the working checkout's eco.def, which has the same sum.

Verdicts
--------

`signoff run signoff/mtse.toml --release -j 8`, cut to the verdict lines:

.. code-block:: text

    PASS  lock, design, size, structure, antenna, placement, grid, crossings, parasitics,
          corners, electrical, slack, clocks, constrained, exceptions, sdc, drc, bench (16 of 16),
          macros, coverage, lvs, routing, equiv, gatesim, power, ir, rtl, mutants, goals, record
            note: not a full proof: 535 of 20373 compare points rest on 20000 random cycles
    N/A   frozen, rebuilt, levels, faults
    figures: bench_spectrum_interval_cycles=15351 bench_spectrum_latency_cycles=17913
             bench_butterfly_latency_cycles=8 synth_cells=36755 die_area_um2=3.2768e+06
             cell_area_um2=5.5075e+05 wire_length_um=2.5074e+06 power_mw=64.088
             setup_slack_ns=0.79155 hold_slack_ns=0.093396 timed_endpoints=31563
    SIGNOFF PASS mtse: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals: power_mw 64.088 (at most 72), ir_drop_pct 0.1625 (at most 1), die_area_um2, the
spectrum interval and latency and the butterfly latency, each met. The record check compared
every figure with runs/signoff.csv, which the `--record` run of the same layout wrote
(runs/route-05.rst). Further figures of the run: clock_skew_ns 0.435 (registers), port_skew_ns
0.180, clock_slew_ps 149.985 at u_taper_ram.p0_rdata[15]'s clock pin (at most 150); mean clock
arrival of the port registers 3.060, 1.673 and 1.101 ns on clk and 2.998, 1.670 and 1.110 ns on
cfg_clk at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95; IR drop 0.1625% (2.93 mV) on VDD and
0.1376% on VSS; worst slew 0.4676 ns at ss_100C_1v60 (load_slew70180/A, at most 0.5); 96.7% of 30
mutants caught, 70% of 20 in control logic, against bars of 85% and 70%; 99.53% of lines and
99.38% of branches covered. Power, IR drop and the paths through the SRAMs rest on the SRAMs'
typical-only views and are estimates.

The test_mode tree of this layout, traced from the pin through buffers and inverters in the
routed database, has 41 cells and 9.5 mm of wire to 34 pins (the first layout of commit 5a16072:
32 cells, 6.5 mm, 24 pins); the nine register gates add its new pins.

Own checks
----------

Each cut to its verdict line:

.. code-block:: text

    area: PASS           (every instance classified)
    check_cells: PASS, every instance is approved or an SRAM macro
    check_hold_buffers: 953 hold buffers, 4555.6 um2 of 546645.5 um2 of standard cells, 0.83% (limit under 8%)
    ok: utilization 46.16% at the floorplan (413490 um2 of cells over 895779 um2), target 46%
    check_floorplan: all checks passed
    trace_chains: 9 SRAM port clock gates and 9 wrapper register clock gates, their SCE checked against test_mode
    SCAN PASS            (8 chains of 822 to 823 flops, 0 bits wrong)
    DESELECT PASS        (18 select pins, 8,438 tester clock edges each, none low, no word changed)
    XCHECK PASS
    PASS: clock clk at slow (insertion 3.470 ns, skew 0.658 ns), typical (1.890, 0.354), fast (1.246, 0.245)
    check_abstract: PASS, the abstract matches the layout
    check-handoff-cells: PASS, the script writes the same 343 cells
    model check ss_100C_1v60: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check tt_025C_1v80: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check ff_n40C_1v95: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    abstract_listing: PASS, the outline and 177 pins equal the reference
    gating: 18 ports and 2 read balances of 9 memories checked from clk cycle 2, 0 failed
    GATE USE REPORTED    (engine open 52.9% of the cycles, weighting 21.7%, capture 5.1%, wrapper gates 36.6%)
    power: PASS
    power-faults: 8 passed, 0 failed
    own-faults: 30 passed, 0 failed

The models' worst optimism is 6.3 ps (setup of cfg_addr[0] at ss_100C_1v60, limit 2% or 10 ps).
In the excerpt the check's name leads the lines of power-faults and own-faults, whose output lines
lack it, and the notes in parentheses sum up the output lines that they stand for.

First record at commit 5a16072
------------------------------

Release 2.0 was first recorded at commit 5a16072, with the SRAM port gates alone. `make signoff`
in an archive of commit 9eb1f54 gave SIGNOFF PASS with the release bars (power_mw 69.669, setup
+0.225 ns, hold +0.053 ns), and three own checks failed there at a rule of the scan trace, that
every clock gate takes its scan enable from scan_en, which the port gates break by design. Commit
5a16072 corrected that rule and added a fault case for it. From an archive of commit 5a16072 with
an empty build folder, `make signoff` then ran in the same way on 26 December from 13:54 and passed
in 51.7 minutes: SIGNOFF PASS with the release bars in 30 checks, with the same figures, and every
own check passed. Its eco.def has sha256 dceff51e6612e216a2e4b093fb3c4c591c474115426087b05a1b2938974e1107.
CI passed from clean clones of commits 9eb1f54 and 5a16072 in 20.0 and 18.7 minutes. Commit 7a72374
keeps that layout's floorplan, pins, grid and trunk, and replaces it (runs/route-05.rst,
runs/power-03.rst).

Not run
-------

`make signoff` builds no placement of its own for CI's checks, so the placed netlist's equivalence
with the RTL, the early sign-off on the placed DEF, the floorplan faults, the unit testbenches, the
watches of the workload on the RTL (port clocks, squarer inputs, register clocks) and the mutant
proofs ran only in CI. Density was not checked by the sign-off (its drc note), and the wire RC of
the flow was not fitted again for this layout. The lines above are short excerpts of the runs'
output; the full logs were not kept in the repository.
