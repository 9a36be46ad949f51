layout-place-03: the reciprocal's first stage, and a synthesis derate
=====================================================================

Placement of the frozen RTL (runs/layout-place-02.rst) missed its −0.65 ns target at −2.264 ns,
and every failing path ended in the first stage of a lane's reciprocal, which negated the
operand and then ran three 17-bit restoring steps in series.

Change 1, RTL (commit 50e721d). The first stage now takes the leading quotient bit and the next
three at once. For a normalized operand m, Q = floor(2^19 / m) lies in 8 to 15, Q ≥ k exactly
where m ≤ floor(2^19 / k), and the remainder is the low 16 bits of −Q·m. The stage compares m
with the seven constants and forms the eight candidate remainders side by side, then selects
one. Registers and results equal those of the restoring steps for every normalized operand and
for zero; the operator unit bench (tests/unit/run_weighting.sh), which runs every normalized
mantissa against the model, passed, and so did the top-level bench in CI. The pipeline depth and
the lane schedule did not change.

Placed with the committed flow at eight threads (the CI run of that commit), the worst slack
rose to −1.370 ns, still in the same stage: synthesis had built the candidate remainders from
ripple chains of full adders (0.85 ns each at the slow corner), because its own estimate thought
the stage met the clock with 0.19 ns to spare, while placement added about 1 ns of buffering on
the operand's fan-out.

Change 2, synthesis (commit 8d970cd). Synthesis keeps no margin of its own, so the synthesis
script now adds a late derate of 1.10 on cells and wires, 5% over the constraints' own, which
the synthesis tool's manual names as the way to leave room for what layout loses.

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-place-02
     - Change 1
     - Changes 1 and 2
   * - Cells after synthesis
     - 36,747
     - 36,900
     - 36,770
   * - Standard-cell area with flops at scan area (µm²)
     - 411,544
     - 414,052
     - 413,129
   * - Utilization at the frozen outline
     - 45.94%
     - 46.22%
     - 46.12%
   * - Setup WNS / TNS, func, ss_100C_1v60, placement estimates (ns)
     - −2.264 / −32.089
     - −1.370 / −10.866
     - −0.001 / −0.001
   * - Worst endpoint
     - reciprocal stage 1
     - reciprocal stage 1
     - reciprocal stage 2 (remainder_q[2][1])

With both changes the placed worst slack is −0.001 ns at four and at eight threads, within the
−0.65 ns target, and `make check-floorplan` passes on the placement (band density 0.283,
half-spines 0.625 and 0.640, every channel at or below 0.452, eight chains of 821 to 822 flops).
The read-data nets' worst load is 7.85 fF against 27.56 fF.

The clock trunk that CI builds on this placement (`make clock-cts`, from a clean clone at commit
aafcdb2) measured 2.952 ns of insertion and 0.443 ns of skew at the slow corner, 1.668 and
0.227 ns at the typical and 1.165 and 0.163 ns at the fast corner, with no read-data register
clocked after its memory. The trial tree of runs/layout-cts-trial-01.rst was not built again.
