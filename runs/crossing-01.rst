Reset crossings synchronized
============================

Each domain used to see the other domain's reset through a reset synchronizer of its own, which
asserts at once. Its output cleared receiving synchronizers and status registers at any point of
the receiving clock's cycle, and those fed registers that the reset did not clear:

- In the clk domain, the taper request's synchronizer fed the taper memory's select, write,
  address and data registers through transfer_issue. A cfg_clk reset in the cycle in which a
  taper write was issued could write a word that mixed the access's data with zeros, at an address
  that mixed its address with zeros. A cfg_clk reset one or two cycles earlier, with the request
  inside the synchronizer, dropped the write, where the specification says that it completes.
- In the cfg_clk domain, the acknowledge, activity and snapshot synchronizers, the snapshot
  request and DROPS were cleared by the clk reset's view. They feed the access state, the taper
  request, cfg_ack, cfg_rdata, busy, the LEAK write enable and STATUS.dropped. A clk reset near a
  cfg_clk edge could leave the access state and the taper request out of step, so that no later
  taper access was acknowledged until cfg_rst_n.

A simulation without delays samples every register on the same side of a reset edge, so no RTL
run shows the second case. The structure shows it.

Fix
---

The run request, taper request, activity and acknowledge synchronizers have no reset, so a reset
reaches the other domain only as the handshake levels that it clears (commit db1997a). STATUS bit 4
and the clearing of DROPS follow the clk domain's reset through a two-stage synchronizer. The
requirement that no taper-window access is acknowledged while the clk domain is in reset still needs
rst_n's assertion in the cfg_clk domain at once: the locked testbench fails an acknowledge at any
cfg_clk edge within two edges of rst_n low. The cfg_clk domain's reset synchronizer of rst_n
therefore stays, but it now drives only the enable of a clock gate in front of the 36 registers
that answer a taper access. A reset close to the acknowledging edge reaches that one latch, which
clocks all of them or none.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before the fix (3ed02bb)
     - RTL after the fix
   * - Unit testbench, cfg_rst_n between the taper request's first synchronizer stage and the
       write's issue, 5 points of that clk cycle, both cfg_clk phases
     - fails at every point: 0 writes issued, the word keeps its old value
     - passes: one write with the access's address and data, no other word changed
   * - Unit testbench, two-edge timing of the seven register-port synchronizers
     - not run
     - passes (4,744 transitions of the taper request in the regs run); a copy with the first
       stage clocked on the falling edge fails, 1,372 of 46,225 edges wrong
   * - Sign-off bench check, top-level testbench with its reset sweep
     - passes
     - passes, 16 of 16 items, 253 s
   * - Sign-off coverage and mutants
     - 99.55% lines, 99.42% branches, 96.7% of mutants and 75% in control logic
     - 99.55% lines, 99.28% branches, 93.3% of mutants and 75% in control logic

The new survivor of the mutant draw clocks the taper request synchronizer's first stage on the
falling edge. The locked testbench cannot see it, and the unit testbench's synchronizer check
kills it (tests/mutants/README.rst).

Layout
------

.. image:: crossing-01-layout.png
   :width: 480
   :alt: A layout of the synchronized RTL, with the logic in the two half-spines and the channels

The picture (`make picture PICTURE_DEF=build/layout/eco.def PICTURE_WIDTH=800`) shows the layout
of the flow of commit 8a81770 with the synchronized RTL.

Each row is one run of the flow from the placement or the clock tree on, judged by a sign-off run of
the timing checks on the finished layout (build/signoff/eco-input) or of the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - 1. gate on a leaf of the cfg_clk tree, no tree listed below it
     - 36 register clock pins at 0.81 ns of slew, over 0.15 ns at tt
   * - 2. gate on a leaf, its output listed for a tree of its own
     - 793 hold buffers after the tree, 244 of their pins on the register port; not routed
   * - 3. gate on the cfg_clk tree's root net
     - the root buffer and the gate at 0.557 ns of slew at ss, over 0.5 ns
   * - 4. gate behind a clkbuf_8 of its own beside the root
     - whole sign-off with the release bars passed (setup +0.679 ns, hold +0.088 ns), but the gated
       port registers came 0.590 ns after the cfg_clk mean (limit 0.6), and the floorplan check
       found the east half-spine at 0.726 after placement (ceiling 0.72)
   * - 5. half-spines held at 0.70 in global placement, the channel below the FFT banks at 0.49
     - setup −1.031 ns after the routed rounds; gated port registers 0.675 ns after the mean; 0.59 ns
       of slew between the stages of u_regs.u_run_request_sync
   * - 6. gate's buffer fed from the pad chain at the pad that balances its registers, synchronizer
       stages placed together, half-spines and that channel held at their ceilings
     - setup +0.576 ns; after the ECO, 61 register clock pins at up to 154.4 ps of slew at tt
   * - 7. as 6 with no hold in global placement (commit 32055b2)
     - setup +0.780 ns, hold +0.088 ns, gated port registers 0.102 ns from the mean; sign-off
       passed but for the record check (excepted endpoints 432 against 436 recorded); every own
       check passed but the floorplan check (east half-spine 0.726)
   * - 8. as 7, side channels at 21%, the channel below the FFT banks held a point under its ceiling
       (commit 79f4896)
     - east half-spine 0.715; the detailed route detoured 66 nets (2,413 µm for a 466 µm span) and
       did not converge in 15 minutes; stopped
   * - 9. as 6, the clock tree built to 0.20 ns of sink slew at ss
     - after the ECO, 27 register clock pins at up to 160.3 ps at tt, late clock arrival 3.86 ns
   * - 10. as 7, cells moved from the top of a half-spine into the band until it stood 2 points under
       its ceiling
     - half-spines 0.704 and 0.711; before the ECO the late clock arrivals spanned 0.875 ns, the ECO
       put 103 pads ahead of leaves and moved 62 read-data registers onto their memories' port-gate
       leaves, and 74 register clock pins then came over the slew limit (169.6 ps at tt)
   * - 11. as 10, a point under (commit 8a81770)
     - half-spines 0.706 and 0.719, band 0.347; 0.656 ns of late-arrival spread before the ECO's 3
       pads; whole sign-off passed (setup +0.668 ns, hold +0.087 ns, power_mw 70.682, IR drop
       0.174%), and every own check passed

Any hold on the half-spines in global placement, from 0.70 to 0.77, changed the whole placement: the
half-spines fell to 0.68 to 0.70, the channel below the FFT banks rose to 0.51 to 0.73 unless it was
held too, and the clock leaves spread. Wider side channels did the same. Moving cells from the top of
the east half-spine into the band after global placement changes only that corner.

The same global placement puts u_power.u_odd's normalization far apart: its worst path misses by
7.7 ns before repair, behind 20 wire buffers, and the repair after the clock tree closes it.

The sign-off of the layout of commit 8a81770 (`make signoff SIGNOFF_RUN_FLAGS=--record`)::

    SIGNOFF PASS mtse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=5.5416e+05 wire_length_um=2.4279e+06 power_mw=70.682 period_ns=10.85
             setup_slack_ns=0.66797 hold_slack_ns=0.086704 ...
    check_hold_buffers: 852 hold buffers, 3920.0 um2 of 549963.7 um2 of standard cells, 0.71% (limit under 8%)
    insertion delay 3.457 ns (limit 3.50) at u_eigen_ram2.u_macro/clk0
    skew 0.625 ns (limit 0.70)

It recorded runs/signoff.csv.
