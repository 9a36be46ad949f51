lanes-02: the pipelined weighting at one, two and three lanes
=============================================================

The weighting was pipelined for the 10.85 ns clock (commits c52b6ff and 73d1aa2). Each division
step of the reciprocal takes two quotient bits per stage instead of three, so the reciprocal
takes 7 cycles instead of 5, and each lane interleaves seven bin positions instead of six, so
that the estimate of a bin still returns in the cycle in which its position is issued again, now
35 cycles after its issue. A bin keeps 20 issue slots. The LEAK decode takes one more cycle in
the setup, and the adder forms its exponent differences by parallel prefix.

The testbench's workload run (``+test=workload +seed=1 +period_ns=10.85``) is built once for
each lane count by ``bash tests/lanes_workload.sh``, from a copy of rtl/mtse.sv under
build/lanes/ in which only the default of ``LANES`` is changed, because the testbench may not
override parameters. The table gives its figures on the grade's RTL freeze (commit 079d786),
which adds the transport stages of the eigenspectrum values and the taper products to the
weighting's change; those add 11 cycles to the latency at every lane count.

.. list-table:: Workload at 10.85 ns
   :header-rows: 1

   * - Figure
     - Limit
     - LANES = 1
     - LANES = 2
     - LANES = 3
   * - Result
     - BENCH PASS
     - BENCH PASS, 5 spectra exact
     - BENCH PASS, 5 spectra exact
     - BENCH PASS, 5 spectra exact
   * - Spectrum interval (cycles)
     - at most 15,360
     - 15,351
     - 15,351
     - 15,351
   * - Spectrum latency after a frame's last sample (cycles)
     - at most 30,720
     - 23,109
     - 17,945 (17,913 in release 2.0)
     - 16,260
   * - Butterfly read to write-back (cycles)
     - at most 10
     - 8
     - 8
     - 8

The weighting unit testbench (``bash tests/unit/run_weighting.sh``) weights a buffer in 10,393,
5,229 and 3,544 cycles at one, two and three lanes, against 10,357, 5,208 and 3,523 before.
The groups hold 7·LANES bins, so the last group is partly empty at every lane count (518, 518
and 525 bin places for 512 bins).

The sign-off's bench, coverage and mutants checks passed on the committed RTL: all 12 bench runs,
99.54% of lines and 99.41% of branches, 29 of 30 mutants caught (96.7%) and 14 of 20 in control
logic (70%). The survivors are the seven of release 2.0's draw (8, 91, 92, 95, 103, 107, 110);
mutants 95 and 107 now sit at mtse_weighting.sv:385 and :319. ``bash tests/weighting_assertions.sh``
passes the intact RTL and sees each of the three new assertions stop a broken copy, and
``bash tests/mutants/run.sh`` ends with PROOFS PASS.

Placement timing
----------------

``make synth place speed-report`` at 10.85 ns, func, ss_100C_1v60, before timing repair, on the
weighting's own branch before the other units' changes. The floorplan then held utilization to
46% within 1%, which the design missed above about 421,000 µm², so these placements were taken
with the tolerance widened to 2% in a working copy of flow/settings.tcl; the flow now holds it
between 45% and 48%. runs/speed-02.rst follows the placement of the whole grade. The placements scatter by up to
2 ns from one netlist to the next in units that the change does not touch (u_power, u_taper),
so the table gives the last two placements.

.. list-table:: Weighting classes (worst slack in ns, endpoints)
   :header-rows: 1

   * - Class
     - Release 2.0 RTL
     - An earlier state of commit 73d1aa2, without the select copies and with the scaling operands swapped
     - Commit 73d1aa2
   * - Weight sum select, exponent compare, alignment
     - −1.856 (17)
     - −0.211 (2)
     - met
   * - LEAK decode
     - −1.038 (24)
     - met
     - met
   * - Reciprocal steps, lanes 0 and 1
     - −0.935 (18), −0.669 (17)
     - met
     - met
   * - Start-sum select into the denominator adder
     - met
     - −0.824 (14)
     - −0.158 (3)
   * - Eigenspectrum operand into the term product
     - −0.053 (1)
     - −0.281 (1)
     - −1.185 (11)
   * - mu into the noise product (setup only)
     - −0.208 (6)
     - met
     - −1.110 (17)
   * - Ratio product into the scaling
     - −0.301 (1)
     - met
     - −0.258 (1)
   * - Denominator or weight sum into the reciprocal
     - −0.165 (1)
     - −0.214 (2)
     - −0.201 (2), −0.041 (1)
   * - Lambda into the weight product
     - not listed
     - −0.008 (1)
     - −0.202 (2)
   * - Worst slack of the whole placement
     - −1.856
     - −1.107 (u_capture)
     - −1.185

The weighting's own classes that release 2.0 failed are met, but two multiplier first stages
(the term product of lane 0 and the noise product) miss by about 1.1 ns in the last placement,
where the earlier one met them or missed by 0.28 ns with the same logic. Both are multiplier
stages of the release 2.0 design whose operands come from registers, so the miss follows the
placement, not a new path. It is not closed here.

Area
----

.. list-table::
   :header-rows: 1

   * - Netlist
     - Standard cells, flops at scan area (µm²)
     - u_weighting cells
   * - Release 2.0 RTL at 10.85 ns
     - 420,393.2
     - 22,360
   * - Commit 73d1aa2
     - 425,996.1 (+5,602.9)
     - 22,776

The carry trees of the division steps take about 5,400 µm² of the growth. A first version with
plain differences grew by 328 µm² but missed the clock by 0.96 ns in the reciprocal after
placement, and full prefix differences grew by 10,086 µm².

What was not checked
--------------------

This record ran no routed layout, hold check, ECO, gate-level run, equivalence check or power
figure; runs/speed-02.rst and the release record of the grade take those on the whole design.
