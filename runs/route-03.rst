route-03: whole sign-off runs on the routed layout
===================================================

The first whole run stopped after 15 s. The netlist reader refused the final netlist, because the
clock tree stage gave its pads and trunk nets the names of the cells that drive them::

    ERROR: Cannot add cell `\cfg_clk_pad_0' because a signal with the same name was already created

The tree's nets and the scan_en tree's nets now end in `_net`, and the final stage stops on any cell
that shares its name with a net.

The second run (netlist of 05:13, 15 min) passed slack in every mode at every corner, clocks,
routing, antennas, LVS, equivalence, power and IR drop, and failed four checks:

.. code-block:: text

    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7_0
    fail slew/func/ss_100C_1v60: 512 pins over; worst u_engine_gate.u_gate_west_3/SCE 6.499 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 23 pins over; worst u_fft_bank1.u_macro/dout1[2] 50.82 fF (at most 27.56)
    fail rule/npc.2: 35 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'

The gate copies at the taps took the test enable and the enable of their unit's own gate, whose nets
then ran the height of the half-spine; timing repair after the tree does not mend slew. The
capacitance came from the legalizer, which pushed read-data registers out of the centre channels
while the soft blockages stood (route-01). 26 of the npc.2 markers lay beside decap cells, and the
rest between and2_0 and an abutting buf_1 or clkbuf_1. The latch is the scan chain's lock-up latch
and wanted an entry in the sign-off configuration. No row for the record check exists yet.

The third run (the same netlist, with slew repair after the tree, the blockages lifted before
legalization and plain fill cells) left the lock-up latch, 8 npc.2 markers and 842 pins over the
slew limit, the worst 3.08 ns on the scan_en tree. The timer had given the scan_en and test_mode
nets no wires at all, because both modes hold them constant, and timing repair then sized their
buffers down to clkbuf_1 for area. Those trees are now estimated and repaired with the case analysis
lifted, kept from later sizing, and repaired once more on extracted wires after detailed routing.
conb_1, and2_0, buf_1 and clkbuf_1 keep a site free on each side at every legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Failed checks
     - Slew pins over (ss)
     - npc.2 markers
     - Setup / hold slack (ns)
   * - 2
     - 05:13
     - structure, electrical, drc, record
     - 512
     - 35
     - 0.492 / 0.102
   * - 3
     - 05:13
     - structure, electrical, drc, record
     - 842
     - 8
     - 0.106 / 0.081
   * - 4
     - 06:18
     - electrical, rtl, record
     - 15
     - 0
     - 0.062 / 0.105
   * - 5
     - 06:18
     - rtl, record
     - 0
     - 0
     - 0.064 / 0.106

The fourth run, on the netlist of 06:18 with the kept flow of route-01, passed DRC, structure,
slack, clocks, routing, LVS and equivalence. Fifteen pins on the scan_en tree stayed over the slew
limit at the slow corner (worst `load_slew76446/A`, 0.952 ns), on wires that routing had made longer
than their repair assumed, so the route stage now repairs those trees once more on extracted wires
with the case analysis lifted, and routes the change. The rtl check failed on 197 registers of
u_weighting (`tag_ram`, `tag_valid` and others) whose next states differ from the RTL; the
equivalence of the final netlist with the synthesized one passed, so this lies between synthesis
and the RTL. The record check has no row in runs/signoff.csv yet.

The fifth run, on the layout with that repair, passed 28 checks, electrical and DRC among them,
and failed only rtl (the same 197 registers) and record:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 266 s
    PASS  drc          3 of 3 items passed, 680 s
    SIGNOFF FAIL mtse (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults

Its figures: setup slack 0.064 ns (func, ss_100C_1v60), hold slack 0.106 ns (ff_n40C_1v95), clock
latency 3.029 ns, clock slew 112 ps, IR drop 0.24%, power 83.2 mW. Its own clock_skew_ns reads
0.732 ns; that figure takes early against late arrivals with the derates between registers joined by
a path, and leaves the memory clock pins out, so the target is held to the project's clock script
(0.496 ns at the slow corner on the same layout).

Not checked: the rtl failure itself, which needs the synthesis or the RTL of u_weighting looked at,
and a run with --record.
