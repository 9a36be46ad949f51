Speed grade: area by unit
=========================

Standard-cell area with every flop at its scan flop's area, from the synthesized netlists
(`python3 scripts/unit_area.py BEFORE AFTER`). Release 2.0's RTL was synthesized at 13.02 ns and
at 10.85 ns, and the RTL freeze of the grade (commit 079d786) at 10.85 ns. The core outside the
macros is 895,779 µm², so the grade's 48% ceiling is 429,974 µm².

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0 at 13.02 ns (µm²)
     - Release 2.0 at 10.85 ns (µm²)
     - RTL freeze at 10.85 ns (µm²)
     - Flops added
   * - u_weighting
     - 230,621
     - 232,682
     - 238,475
     - 153
   * - u_fft
     - 52,600
     - 54,612
     - 53,822
     - 0
   * - u_power
     - 33,081
     - 34,163
     - 29,095
     - 54
   * - u_capture
     - 24,222
     - 24,916
     - 23,848
     - 2
   * - u_taper
     - 20,222
     - 20,736
     - 21,583
     - 33
   * - u_regs
     - 17,607
     - 18,060
     - 17,489
     - 0
   * - other units and the top level
     - 35,137
     - 35,224
     - 35,553
     - 0
   * - Total
     - 413,490 (46.16%)
     - 420,393 (46.93%)
     - 419,865 (46.87%)
     - 242

Synthesis at the shorter clock alone added 6,903 µm². The weighting's seventh bin position, its
reciprocal stage and its kept prefix adders added 5,793 µm². The capture's byte squares and split
power sum, and the squarers' byte products and halving leading-one search, took more area out
than their new stages put in, so u_capture and u_power shrank by 1,069 and 5,067 µm². The freeze
leaves 10,109 µm² below the ceiling. The floorplan check holds the utilization between 45% and
48% (flow/settings.tcl).
