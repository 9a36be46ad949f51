Closure at 10.85 ns
===================

The RTL freeze of the grade (commit 079d786, runs/speed-02.rst) was taken through the whole flow
at 10.85 ns: clock tree, repair, routing, the finished layout and the ECO on the sign-off's
parasitics (`make signoff`, with signoff/pending empty). Three attempts followed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placed WNS before repair (ns)
     - After the route stage (ns)
     - After the ECO, sign-off's slack (ns)
     - Cells at scan area (µm²)
   * - 1. RTL freeze, synthesis derate 1.10
     - −0.346
     - −0.657, 4 slew misses
     - −1.345, 12 endpoints
     - 419,865
   * - 2. taper multiply cut into nibble products, a stage more
     - −5.086
     - not run
     - not run
     - 426,559
   * - 3. RTL freeze, synthesis derate 1.15
     - −0.263
     - +0.110, 2 slew misses
     - see below
     - 422,403

Attempt 1
---------

.. image:: closure-03-layout.png
   :width: 480
   :alt: The ECO layout of attempt 1, with the logic in the two half-spines and the channels

The picture (`make picture PICTURE_DEF=build/layout/eco.def PICTURE_WIDTH=800`) shows the ECO
layout of attempt 1.


The route stage's repair rounds ended at −0.325 ns and then −0.657 ns, and the ECO's rounds moved
the worst slack to −1.393 ns in its second round and −1.346 ns at its end. The sign-off's slack
check on the ECO's layout::

    fail setup/func/ss_100C_1v60: -1.3446 ns (at least 0), u_taper.coefficient[2]$_DFF_P_/Q to
    u_taper.real_low[23]$_DFF_P_/D; 12 of 15435 endpoints miss, by 8.644 ns in all

Two classes remained: the taper multiply (coefficient to real_low) and lane 0's weight product
(lambda to the first carry-save row). Both are multiplier first stages that synthesis built from
fa_1 ripple segments, about 1.1 ns each, to its own estimate, with 0.03 to 0.16 ns to spare. On
the taper path one net between two of those adders took seven slew buffers (4 ns) round a
crowded place, and lane 0's weight product sat beside the east column's lower channel, where
global routing asked for 166% of the tracks. Every other check of the sign-off passed on that
layout: bench, gatesim, equivalence, rtl, DRC, LVS, IR drop, clocks, electrical, the goals
(power_mw 70.37) and the mutants. The record check failed, because runs/signoff.csv still held
release 2.0's figures. The project's clock script on the same layout (`make clock-final` at
ss_100C_1v60) read an insertion delay of 3.518 ns at u_capture_ram1's macro clock, 18 ps over the
limit, with skew 0.620 ns and no late read-capture register; on the clock tree before routing it
had read 3.478 ns.

Attempt 2
---------

The taper multiply was cut into products of the sample with each coefficient nibble, summed in a
stage of their own. Placement put the taper's stages further apart than before, and the class
missed by 5.086 ns at placement with 27 of 52 cells buffers, the cells grew by 6,694 µm² and the
east half-spine rose to 0.734. The change was dropped before routing.

Attempt 3
---------

Synthesis keeps room for what layout loses by a late derate on top of the constraints' own. At
1.10 it built the multipliers' first stages just to the clock; at 1.15 it built them faster for
2,537 µm² more (47.16% of the core). The same RTL then placed at −0.263 ns before repair, with the
half-spines at 0.687 and 0.734, routed with +0.110 ns after the route stage, and the ECO ended
at +0.101 ns with no slew or load miss on the flow's extraction. A derate of 1.20 met every class
at placement but cost 11,125 µm², close to the 48% ceiling (runs/speed-02.rst).

The sign-off's checks on this layout passed slack, electrical, clocks, DRC and LVS, but the
project's own checks failed two:

.. code-block:: text

    FAIL: east_spine density 0.734, target 0.72
    FAIL: insertion delay 3.784 ns is over 3.5; skew 0.858 ns is over 0.7; 4 memory ports have
          capture registers clocked too late

The sign-off's clocks check also failed there: the clock slew at tt_025C_1v80 read 156.34 ps at
u_eigen_ram1.p0_rdata[20] against 150 ps, on 28 of 6,825 pins. The east half-spine's 0.734 after
placement is over its 0.72 target, which the trial of the freeze met at 0.710 with the lower
derate, and the floorplan check in CI fails on it. The routed
clock tree lost 0.27 ns of insertion delay and 0.24 ns of skew against attempt 1, and the read
capture rule failed at four memory ports at ss_100C_1v60, four at tt_025C_1v80 and six at
ff_n40C_1v95. With the channels at 20% the east half-spine still stood at 0.724. The derate went
back to 1.10, and the setup miss of attempt 1 stays open in signoff/pending.

Attempts 4 to 6: repair margin and clock padding
-------------------------------------------------

These kept the RTL freeze and the derate of 1.10 and changed the flow only, in a working copy that
was not committed. The placement is attempt 1's.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Sign-off's slack after the ECO
     - Clock at ss_100C_1v60 (`make clock-final`)
     - Clock at tt_025C_1v80 and ff_n40C_1v95
   * - 4. post-tree setup repair to a 0.5 ns margin, up from 0
     - met (route stage +0.628 ns)
     - insertion 3.526 ns, over 3.5; skew 0.658 ns
     - met
   * - 5. as 4, and the memories' port gates at sdlclkp_4 in place of sdlclkp_2
     - met (route stage +0.243 ns)
     - insertion 3.503 ns, over 3.5; skew 0.602 ns
     - met
   * - 6. as 5, and no clock branch padded past 3.35 ns on placement estimates
     - met (route stage +0.419 ns)
     - insertion 3.414 ns; skew 0.752 ns, over 0.7
     - two late read-capture registers at tt_025C_1v80
   * - 7. as 5, and no clock branch padded past 3.45 ns (commit 010c86f)
     - met (route stage +0.593 ns, ECO +0.593 ns)
     - insertion 3.394 ns, skew 0.641 ns
     - met: 1.858 and 1.234 ns, 0.345 and 0.238 ns

The 0.5 ns repair margin before routing is what met setup: the power recovery that follows gave
most of it back (+0.616 ns to +0.170 ns), but the routed rounds then kept +0.24 to +0.63 ns where
attempt 1 lost 0.3 to 0.7 ns. The latest clock pin is u_capture_ram1's memory clock, which lags
its read-data registers by 0.34 ns behind its register and port gates, and whose branch the
balancing padded up to the latest sink of the tree. The stronger port gate took 7 ps off that lag.
Holding the padding 0.15 ns under the limit took 0.11 ns off the insertion delay but left that
branch's registers early by a pad, so the skew rose over its limit.

Attempt 7
---------

.. image:: closure-03-layout-7.png
   :width: 480
   :alt: The ECO layout of attempt 7

The picture (`make picture PICTURE_DEF=build/layout/eco.def PICTURE_WIDTH=800`) shows the ECO
layout of attempt 7.


The flow of commit 010c86f takes the settings of attempt 7. A whole sign-off run with `--record`
on its layout, in a working checkout whose flow differed from that commit only in comments,
passed every check and wrote runs/signoff.csv:

.. code-block:: text

    figures: ... power_mw=69.908 period_ns=10.85 setup_slack_ns=0.666378 hold_slack_ns=0.091437 ...
    SIGNOFF PASS mtse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout passed but one: the clock script at every corner,
the floorplan check (half-spines 0.702 and 0.710), the area breakdown, the cell lists, the timing
models, the abstract against the layout and against release 1.1.1's, scan shift, the deselect and
four-state runs, the gating simulation, the gate use, the power breakdown with its 8 fault cases
and the 30 fault cases of the own checks. The hold-buffer check failed on its own accounting:

.. code-block:: text

    check_hold_buffers: the flow reports 824 hold buffers inserted, 825 are found by name
    check_hold_buffers: more cells carry a hold buffer's name than hold repair inserted

The databases show why. Of the two single hold buffers that the setup repair after the tree
reported, the power recovery took one back, and the routed hold repair that reported 361 buffers
left 363 cells named as hold buffers. Counted by name, the hold buffers take 3,866 µm², 0.71% of
the cell area, against the limit of 8%. The check stays as it is and the miss is listed in
signoff/pending.

Clean run of commit 8eee379
---------------------------

`make signoff` in an unpacked `git archive` of commit 8eee379, with an empty build folder, an empty
HOME and only PATH and PDK_ROOT set, took 51.9 minutes. Its eco.def has sha256
519a47176f767619afd8161ec0c259d94a2ec337672b89b559822cb55cf3dada, byte for byte the layout
of attempt 7, and its sign-off run with the release bars passed::

    SIGNOFF PASS mtse: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check after it passed, the fault cases included, but the hold-buffer check::

    signoff: FAILED: check-hold

What is left
------------

- The hold-buffer check's count against the repair's messages (above). Release 3.0 is declared
  only on a run in which every own check passes.
