Runs
====

Each row is one run that decided something, and its record beside this table gives the cause,
the fix and the figures. Setup slack is taken in func at ss_100C_1v60. At placement it rests on
placement estimates and ideal clocks, and the area of a layout run is its placed standard-cell
area without the tap cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (µm²)
   * - `layout-floorplan-01`_
     - floorplan, power grid, taps
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 354,510 synthesized, 394,456 at scan area
   * - `layout-place-01`_, placer's own repair
     - detailed placement
     - −1.564
     - −11.603
     - not run
     - not run
     - not run
     - not recorded
   * - `layout-place-01`_, kept flow
     - detailed placement
     - −0.968
     - −7.055
     - not run
     - not run
     - not run
     - 423,168
   * - `layout-cts-trial-01`_
     - trial clock tree
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 423,168 before the tree
   * - `route-01`_, placement as it was (netlist 03:53)
     - global route, overflow
     - −0.481
     - −3.360
     - 0.031 (ff)
     - 279 tracks
     - not run
     - 480,650
   * - `route-01`_, centre channels kept free in placement (04:10)
     - fill
     - +0.779
     - 0
     - +0.104 (ff)
     - 0
     - 0 (router)
     - 532,244
   * - `route-02`_, first trunk, routed (04:43)
     - fill
     - +0.073
     - 0
     - +0.090 (ff)
     - 0
     - 0 (router)
     - about 518,000
   * - `route-03`_, sign-off run 2 (05:13)
     - sign-off
     - +0.492
     - 0
     - +0.102
     - 0
     - 35 (npc.2)
     - 519,718
   * - `route-03`_, sign-off run 3 (05:13)
     - sign-off
     - +0.106
     - 0
     - +0.081
     - 0
     - 8 (npc.2)
     - 508,640
   * - `route-03`_, sign-off run 4 (06:18)
     - sign-off
     - +0.062
     - 0
     - +0.105
     - 0
     - 0
     - 522,232
   * - `route-03`_, sign-off run 5 (06:18)
     - sign-off, fails rtl and record
     - +0.064
     - 0
     - +0.106
     - 0
     - 0
     - 522,632
   * - `synth-lanes-01`_ (877735d)
     - synthesis at one, two and three lanes
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 394,456 at scan area (two lanes)
   * - `layout-place-02`_ (frozen RTL 6d53546)
     - detailed placement, 8 threads
     - −2.264
     - −32.089
     - not run
     - not run
     - not run
     - 411,544 at scan area synthesized
   * - `signoff-01`_ (frozen RTL 6d53546)
     - sign-off, fails slack, electrical and rtl
     - −0.763
     - −7.867
     - +0.070
     - 0
     - 0
     - 523,757
   * - `layout-place-03`_, reciprocal by comparison (50e721d)
     - detailed placement, 8 threads
     - −1.370
     - −10.866
     - not run
     - not run
     - not run
     - 414,052 at scan area synthesized
   * - `layout-place-03`_, synthesis derate (8d970cd)
     - detailed placement, 4 and 8 threads
     - −0.001
     - −0.001
     - not run
     - not run
     - not run
     - 413,129 at scan area synthesized
   * - `signoff-02`_, ECO input (sign-off timing checks on the filled layout)
     - fill
     - −0.091
     - −0.245
     - +0.092
     - 0
     - 0 (router)
     - not recorded
   * - `signoff-02`_, ECO and whole sign-off
     - SIGNOFF PASS
     - +0.025
     - 0
     - +0.092
     - 0
     - 0
     - 531,280
   * - `correlation-01`_, flow against sign-off on the finished layout
     - fill
     - −0.431 flow, −0.519 sign-off
     - −1.217 flow, −1.619 sign-off
     - +0.083 flow, +0.095 sign-off (ff)
     - 0
     - 0 (router)
     - see `area-02`_
   * - `closure-01`_, ECO on the sign-off's parasitics
     - ECO, routed
     - −1.418 (sign-off), −0.342 by the ECO's own reckoning
     - −6.049 (sign-off)
     - +0.095 (ff)
     - 0
     - 0 (router)
     - not recorded
   * - `closure-01`_, ECO with a higher area price
     - ECO, detailed route stopped
     - −0.379 (after setup repair)
     - −0.866
     - not run
     - 0
     - 19 to 131, not converging
     - not recorded
   * - `closure-01`_, lanes moved into their own half-spines
     - global route, overflow
     - −1.101 (placed)
     - −16.085 (placed)
     - not run
     - 706 nets over 444 tracks
     - not run
     - 462,328 placed
   * - `closure-01`_, denominators moved beside their reciprocals
     - global route, overflow
     - −0.295 (placed)
     - −2.503 (placed)
     - not run
     - 578 nets over 438 tracks
     - not run
     - not recorded
   * - `closure-01`_, placement density 0.66
     - global route, overflow
     - +0.135 (placed)
     - 0 (placed)
     - not run
     - 443 nets over 437 tracks
     - not run
     - not recorded
   * - `closure-01`_, launch registers moved beside the reciprocal and ratio units
     - global route, overflow
     - −1.180 (placed)
     - −18.533 (placed)
     - not run
     - 878 nets over 436 tracks
     - not run
     - 456,637 placed
   * - `models-01`_, timing models of the layout of `signoff-02`_
     - hand-off views
     - every port arc within 10 ps of flat timing
     -
     - insertion optimistic by up to 0.138 ns (no derate)
     -
     -
     -
   * - `models-02`_, timing models of the layout of `signoff-03`_
     - hand-off views
     - every port arc within 10 ps of flat timing
     -
     - insertion pessimistic by up to 0.165 ns
     -
     -
     -
   * - `signoff-03`_, whole sign-off of the finished layout with spares
     - SIGNOFF OPEN, slack and electrical open
     - −0.519
     - −1.619
     - +0.095
     - 0
     - 0
     - 550,822
   * - `signoff-04`_, every net routed again in the repair rounds
     - SIGNOFF FAIL, DRC (ct.1_b) failed, slew open
     - +0.272
     - 0
     - +0.092
     - 0
     - 4 (DRC deck)
     - 550,666
   * - `signoff-05`_, cell LEF's SET_B port fixed
     - SIGNOFF OPEN, slew open
     - +0.473
     - 0
     - +0.096
     - 0
     - 0
     - 559,816
   * - `signoff-06`_, ECO on the sign-off's parasitics of that layout
     - SIGNOFF OPEN, slew and one load open
     - +0.344
     - 0
     - +0.096
     - 0
     - 0
     - 560,146
   * - `closure-01`_, second ECO round
     - ECO, routed
     - −0.286 (sign-off's timing check)
     - −0.299
     - not recorded
     - 0
     - 0 (router)
     - not recorded
   * - `closure-01`_, tighter branch balance (0.30 ns) on the placement of `signoff-05`_
     - routed rounds, finished
     - −8.371 (flow)
     - −8.371 (flow)
     - +0.102 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - `closure-01`_, 0.1 ns skew bound on the tree builder
     - routed round 1, stopped
     - +0.877 (flow, round 1)
     - 0
     - +0.099 (flow)
     - 0
     - not run
     - not recorded
   * - `closure-02`_, side channels held to 40% in placement; mouths 60 µm deep
     - global route, overflow
     - not timed
     - not timed
     - not run
     - 485 and 499 nets over 444 tracks
     - not run
     - not recorded
   * - `closure-02`_, u_fft_bank0 one grid step lower (crossing channel 64.80 µm)
     - routed rounds, finished, 31 pins over the slew limit
     - +0.524 (flow, round 3)
     - 0
     - +0.093 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - `closure-02`_, two steps lower (71.70 µm), synchronizer stages on one leaf
     - routed, no round needed
     - +1.072 (flow)
     - 0
     - +0.085 (flow)
     - 0
     - 0 (router)
     - 549,877
   * - `signoff-07`_, whole sign-off of that layout
     - SIGNOFF PASS
     - +1.073
     - 0
     - +0.083
     - 0
     - 0
     - 549,877
   * - `tb-deselect-01`_, testbench run test_mode_deselect (release 1.1 RTL)
     - RTL testbench
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not a layout run
   * - `eco-01`_, metal-only ECO of release 1.1 on the release 1.0 layout
     - detailed route of 75 nets, spliced
     - +1.073
     - 0
     - +0.083
     - 0
     - 0
     - 549,877
   * - `signoff-08`_, whole sign-off of that layout
     - SIGNOFF PASS
     - +1.073
     - 0
     - +0.083
     - 0
     - 0
     - 549,877
   * - `release-1.0`_, release 1.0: make signoff from a clean clone
     - SIGNOFF PASS
     - +1.073
     - 0
     - +0.083
     - 0
     - 0
     - 549,877
   * - `release-1.1`_, release 1.1: make signoff from a clean clone, the ECO on the rebuilt release 1.0 layout
     - SIGNOFF PASS
     - +1.073
     - 0
     - +0.083
     - 0
     - 0
     - 549,877
   * - `release-1.1.1`_, release 1.1.1: make signoff in an unpacked source archive, both configurations
     - SIGNOFF PASS
     - +1.073
     - 0
     - +0.083
     - 0
     - 0
     - 549,877
   * - `power-01`_, power breakdown of release 1.1.1's sign-off run
     - report of a sign-off run
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not a layout run
   * - `route-04`_, release 2.0: port gates, register gates, release 1.1.1 flow
     - first global route, overflow
     - not reached
     - not reached
     - not reached
     - 4,133 raw
     - not run
     - 529,415 after the tree
   * - `route-04`_, side channels at 30%, roots only, detours bounded, router's repair, ECO ends
     - ECO stage, finished
     - +0.223 (flow)
     - 0
     - +0.053 (flow)
     - 0
     - 0 (router)
     - 557,293
   * - `route-04`_, whole sign-off of that layout with 19 read-data registers moved (--record)
     - SIGNOFF FAIL: clock pin slew 189 ps at tt
     - +0.225
     - 0
     - +0.053
     - 0
     - 0
     - 557,293
   * - `power-02`_, workload power of release 2.0 beside release 1.1.1
     - report of a sign-off run
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not a layout run
   * - `release-2.0`_, release 2.0 as first recorded (commit 5a16072): make signoff in an unpacked
       source archive
     - SIGNOFF PASS and every own check
     - +0.225
     - 0
     - +0.053
     - 0
     - 0
     - 557,290
   * - `route-05`_, squarer inputs held at zero outside the unload
     - ECO stage, finished; power check alone
     - +0.127 (flow)
     - 0
     - +0.081 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - `route-05`_, and wrapper register gates, copies at the nearest tap
     - ECO stage, finished, one pin over the slew limit; power check alone
     - +0.791 (flow)
     - 0
     - +0.095 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - `route-05`_, register gates kept whole at each memory's tap
     - ECO stage, stopped; one clock pin over the slew limit before it
     - +0.117 (flow)
     - 0
     - +0.095 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - `route-05`_, nearest tap, ECO slew mend, whole sign-off (--record)
     - SIGNOFF PASS (29 checks)
     - +0.792
     - 0
     - +0.093
     - 0
     - 0
     - 550,753
   * - `power-03`_, unit gates against their work, and the idle switching that release 2.0 cut
     - report of sign-off runs and of a workload simulation
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not a layout run
   * - `release-2.0`_, release 2.0 (commit 7a72374): make signoff in an unpacked source archive
     - SIGNOFF PASS and every own check
     - +0.792
     - 0
     - +0.093
     - 0
     - 0
     - 550,753
   * - `speed-01`_, release 2.0's RTL at 10.85 ns, before repair
     - detailed placement
     - −1.856
     - −108.479
     - not run
     - not run
     - not run
     - 420,393 synthesized at scan area
   * - `lanes-02`_, pipelined weighting at one, two and three lanes on RTL
     - testbench workload
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
   * - `speed-02`_, side channels at 30%, weighting, capture and squarers pipelined
     - global route
     - −4.772
     - −64.305
     - not run
     - overflow
     - not run
     - not recorded
   * - `speed-02`_, side channels at 15%, the same RTL
     - detailed route
     - −1.483
     - −24.677
     - +0.090
     - 0
     - 0
     - not recorded
   * - `speed-02`_, RTL freeze with both transport stages, side channels at 15%
     - detailed placement
     - −0.346
     - −0.511
     - not run
     - not run
     - not run
     - 419,865 synthesized at scan area, by unit in `area-04`_
   * - `closure-03`_, RTL freeze through the ECO, synthesis derate 1.10
     - ECO, whole sign-off
     - −1.345
     - −8.644
     - +0.091
     - 0
     - 0
     - 563,343
   * - `closure-03`_, synthesis derate 1.15
     - ECO, whole sign-off
     - met
     - 0
     - met
     - 0
     - 0
     - not recorded
   * - `power-04`_, workload power at 92.16 MHz beside release 2.0 (69.908 mW)
     - sign-off power check
     - +0.666
     - 0
     - +0.091
     - 0
     - 0
     - 552,405
   * - `closure-03`_, post-tree repair margin and capped clock padding (attempt 7), whole sign-off (--record)
     - ECO, SIGNOFF PASS (29 checks)
     - +0.666
     - 0
     - +0.091
     - 0
     - 0
     - 552,405
   * - `crossing-01`_, synchronized reset crossings, half-spines held at 0.70 in global placement
     - finished layout
     - −1.031
     - −1.031
     - +0.076
     - 0
     - 0
     - not read
   * - `crossing-01`_, half-spines held at 0.72, gated port clock balanced, synchronizer stages together
     - ECO, clock slew at tt over the limit on 61 pins
     - +0.565
     - 0
     - +0.090
     - 0
     - 0
     - not read
   * - `crossing-01`_, no hold on the half-spines (commit 32055b2), whole sign-off
     - ECO, 29 checks passed, record failed; east half-spine 0.726 after placement
     - +0.780
     - 0
     - +0.088
     - 0
     - 0
     - 557,820
   * - `crossing-01`_, top of the east half-spine moved into the band (commit 8a81770), whole sign-off (--record)
     - ECO, SIGNOFF PASS (29 checks)
     - +0.668
     - 0
     - +0.087
     - 0
     - 0
     - 554,155

.. _layout-floorplan-01: layout-floorplan-01.rst
.. _layout-place-01: layout-place-01.rst
.. _layout-cts-trial-01: layout-cts-trial-01.rst
.. _route-01: route-01.rst
.. _route-02: route-02.rst
.. _route-03: route-03.rst
.. _synth-lanes-01: synth-lanes-01.rst
.. _layout-place-02: layout-place-02.rst
.. _signoff-01: signoff-01.rst
.. _layout-place-03: layout-place-03.rst
.. _signoff-02: signoff-02.rst
.. _correlation-01: correlation-01.rst
.. _closure-01: closure-01.rst
.. _models-01: models-01.rst
.. _models-02: models-02.rst
.. _area-01: area-01.rst
.. _area-02: area-02.rst
.. _signoff-03: signoff-03.rst
.. _signoff-04: signoff-04.rst
.. _signoff-05: signoff-05.rst
.. _signoff-06: signoff-06.rst
.. _closure-02: closure-02.rst
.. _signoff-07: signoff-07.rst
.. _area-03: area-03.rst
.. _tb-deselect-01: tb-deselect-01.rst
.. _eco-01: eco-01.rst
.. _signoff-08: signoff-08.rst
.. _release-1.0: release-1.0.rst
.. _release-1.1: release-1.1.rst
.. _release-1.1.1: release-1.1.1.rst
.. _power-01: power-01.rst
.. _route-04: route-04.rst
.. _power-02: power-02.rst
.. _release-2.0: release-2.0.rst
.. _route-05: route-05.rst
.. _power-03: power-03.rst
.. _speed-01: speed-01.rst
.. _lanes-02: lanes-02.rst
.. _speed-02: speed-02.rst
.. _area-04: area-04.rst
.. _closure-03: closure-03.rst
.. _power-04: power-04.rst
.. _crossing-01: crossing-01.rst
