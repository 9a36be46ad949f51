release-2.0: make signoff in an unpacked source archive of commit 9eb1f54, and its own checks again at commit 5a16072
=====================================================================================================================

`git archive` of commit 9eb1f54 was unpacked into an empty folder with no .git, beside the
project's shared folder as a checkout is, and its build/ was made a link to an empty folder under
/var/cache. `make signoff` then ran with only PATH and PDK_ROOT set and an empty HOME, at the
default 4 threads (8 for layout and for the sign-off's parallel checks), from 12:16 to 13:07 on
26 December (51 minutes, 3,075 s). Synthesis and the layout through the ECO and the GDS took 14
minutes (routing 407 s), the sign-off run 21 minutes (1,271 s), and the own checks the rest.

The sign-off passed with the release bars. Three of the project's own checks failed, all at one
rule of the scan trace that they share: every chain flop and every clock gate had to take its scan
enable from scan_en. The nine SRAM port clock gates take theirs from test_mode, as the design
means them to (Telluride-MTSE specification, Port clocks; design review row P1), so the trace
stopped scan-sim and deselect-sim before they simulated, and own-faults' fault cases scan_inverted
and deselect_select_low, which need those simulations to fail on their fault, failed on the rule
instead. The trace's rule was corrected at commit 5a16072 (tests/scan/trace_chains.py): the port
gates must take their scan enable from test_mode and every other clock gate and chain flop from
scan_en, and a new fault case, port_gate_scan_en, gives u_capture_ram1's port gate scan_en and
sees the trace fail on it (tests/check_own_faults.sh). Between 9eb1f54 and 5a16072 only these two files, documents and runs/
changed, nothing that the build or the sign-off reads.

`git archive` of commit 5a16072 was then unpacked in the same way, with its build/ linked to the
release run's folder, and run with the same environment from 13:14 on 26 December. `make cells
views synth` and `make eco gds` redid no stage, since no input's content had changed, and `make
handoff` wrote the hand-off views from that layout. Then each own check of the `make signoff` list but signoff-run ran on that layout, in
about 11 minutes, and each passed. make found clock-final, pin-order and the model check's timing
runs up to date, as their inputs had not changed, so their results from the release run stand.
The shell loop that ran the list read it from `make -p`, which printed it more than once, so the
list ran a second time, again with every check passing, and was stopped in its third pass. The
sign-off run itself was not repeated, since the files that it reads are the same.

Release 2.0 is commit 5a16072. The ECO's layout and its GDS:

.. code-block:: text

    dceff51e6612e216a2e4b093fb3c4c591c474115426087b05a1b2938974e1107  build/layout/eco.def
    112a545edc1a622a6c5c607494470272fbbb65629edc083acbfdc0a95f504944  build/layout/eco.gds

The working checkout's layout, from which runs/layout.png was drawn, has the same eco.def. Its
eco.gds has another sum (7664b684…); the GDS carries its write dates, and the two were not
compared shape by shape.

Verdicts
--------

`signoff run signoff/mtse.toml --release -j 8`, cut to the verdict lines:

.. code-block:: text

    PASS  lock, design, size, structure, grid, antenna, equiv, lvs, placement, parasitics,
          electrical, corners, slack, crossings, routing, coverage, bench (16 of 16),
          constrained, clocks, exceptions, sdc, drc, macros, gatesim, power, ir, mutants, rtl,
          goals, record
            note: not a full proof: 539 of 20331 compare points rest on 20000 random cycles
    N/A   frozen, rebuilt, levels, faults
    figures: bench_spectrum_interval_cycles=15351 bench_spectrum_latency_cycles=17913
             bench_butterfly_latency_cycles=8 synth_cells=36740 die_area_um2=3.2768e+06
             cell_area_um2=5.5729e+05 wire_length_um=2.6006e+06 power_mw=69.669
             setup_slack_ns=0.22464 hold_slack_ns=0.052969 timed_endpoints=31505
    SIGNOFF PASS mtse: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals: power_mw 69.669 (at most 72), ir_drop_pct 0.187 (at most 1), die_area_um2, the
spectrum interval and latency and the butterfly latency, each met. The record check compared the
figures with the mtse rows of runs/signoff.csv, which were recorded from the working checkout's
sign-off of an earlier layout of the same flow, whose ECO moved 19 read-data registers where this
one moves 8 (runs/route-04.rst); power_mw read 69.683 there, and every recorded figure lies within
the check's 2%. Further figures of the run: clock_skew_ns 0.663 (registers), port_skew_ns 0.371,
clock_slew_ps 142; mean clock arrival of the port registers 3.009, 1.646 and 1.085 ns on clk and
2.859, 1.586 and 1.053 ns on cfg_clk at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95; IR drop
0.1871% (3.37 mV) on VDD and 0.1856% on VSS; worst slew 0.4817 ns at ss_100C_1v60
(remap105208/A2, at most 0.5); 93.3% of 30 mutants caught, 75% of 20 in control logic; 99.53% of
lines and 99.37% of branches covered. Power, IR drop and the paths through the
SRAMs rest on the SRAMs' typical-only views and are estimates.

Own checks
----------

From the release run, each cut to its verdict line:

.. code-block:: text

    area: PASS, with 33 instances unclassified
    check_cells: PASS, every instance is approved or an SRAM macro
    check_hold_buffers: 656 hold buffers, 3036.7 um2 of 553180.5 um2 of standard cells, 0.55% (limit under 8%)
    ok: utilization 46.13% at the floorplan (413240 um2 of cells over 895779 um2), target 46%
    check_floorplan: all checks passed
    trace_chains: FAIL   (scan-sim and deselect-sim: 9 chain flops and clock gates take SCE from elsewhere than scan_en)
    XCHECK PASS
    PASS: clock clk at slow (insertion 3.461 ns, skew 0.686 ns), typical (1.903, 0.370), fast (1.256, 0.248)
    check_abstract: PASS, the abstract matches the layout
    check-handoff-cells: PASS, the script writes the same 343 cells
    model check ss_100C_1v60: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check tt_025C_1v80: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check ff_n40C_1v95: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    abstract_listing: PASS, the outline and 177 pins equal the reference
    gating: 18 ports and 2 read balances of 9 memories checked from clk cycle 2, 0 failed
    power: PASS
    power-faults: 8 passed, 0 failed
    own-faults: 22 passed, 2 failed (scan_inverted, deselect_select_low)
    signoff: FAILED: scan-sim deselect-sim own-faults

The 33 unclassified instances of the area breakdown are the ECO's clkbuf_2 pads on early clock
leaves (clk_leaf_pad_*), which its table of names does not know; the check passes with them
listed. The models' worst optimism is 5.4 ps (output min at ss_100C_1v60, limit 2% or 10 ps).

From the rerun at commit 5a16072 on the same layout:

.. code-block:: text

    area: PASS, with 33 instances unclassified
    check_cells: PASS, every instance is approved or an SRAM macro
    check_hold_buffers: 656 hold buffers, 3036.7 um2 of 553180.5 um2 of standard cells, 0.55% (limit under 8%)
    ok: utilization 46.13% at the floorplan (413240 um2 of cells over 895779 um2), target 46%
    check_floorplan: all checks passed
    trace_chains: 9 SRAM port clock gates, their SCE checked against test_mode
    SCAN PASS            (8 chains of 821 to 822 flops, 0 bits wrong)
    DESELECT PASS        (18 select pins, 8,428 tester clock edges each, none low, no word changed)
    XCHECK PASS
    check_abstract: PASS, the abstract matches the layout
    check-handoff-cells: PASS, the script writes the same 343 cells
    check-models: every corner passed
    abstract_listing: PASS, the outline and 177 pins equal the reference
    gating: 18 ports and 2 read balances of 9 memories checked from clk cycle 2, 0 failed
    power: PASS
    power-faults: 8 passed, 0 failed
    own-faults: 25 passed, 0 failed

In both excerpts the check's name leads the lines of power-faults and own-faults, whose output
lines lack it, and the notes in parentheses sum up the output lines that they stand for.

Not run
-------

`make signoff` builds no placement of its own for CI's checks, so the placed netlist's equivalence
with the RTL, the early sign-off on the placed DEF, the floorplan faults, the unit testbenches, the
SRAM port clock watch on the RTL and the mutant proofs ran only in CI. CI (`bash .ci/run`) passed
from a clean clone of commit 9eb1f54 in 20.0 minutes (1,201 s), and from a clean clone of commit 5a16072 in 18.7 minutes (1,121 s). Density was not
checked by the sign-off (its drc note), and the wire RC of the flow was not fitted again. The
lines above are short excerpts of the runs' output; the full logs were not kept in the repository.
