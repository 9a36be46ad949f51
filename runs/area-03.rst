area-03: standard-cell area from synthesis to the sign-off, on the layout of runs/signoff-07.rst
================================================================================================

`make area-report` (scripts/area_breakdown.py over the stage DEFs, reconciled to the sign-off's
report.json of runs/signoff-07.rst to 0.0000%, no cell unclassified) on the judged layout. The
sign-off counts 549,877.4 µm² in 56,069 cells and leaves out taps (14,337.5 µm²), fill
(251,346.1 µm²) and decaps (none).

.. list-table:: Area added by cause over all stages (µm², share of the sign-off's count)
   :header-rows: 1

   * - Cause
     - runs/signoff-05.rst (runs/area-02.rst)
     - runs/signoff-07.rst
   * - Synthesized netlist
     - 371,964.2
     - 371,964.2 (67.6%)
   * - Scan swap
     - 41,164.5
     - 41,164.5 (7.5%)
   * - Spare cells
     - 4,107.7
     - 4,107.7 (0.75%)
   * - Clock tree
     - 13,220.2
     - 13,240.2 (2.4%)
   * - Repair buffers: placement, after the tree, routing
     - 37,594.8 / 65,111.2 / 13,494.2
     - 34,604.4 / 54,183.2 / 13,482.9
   * - Restructured logic after the tree and at routing
     - 15,168.3 / 18,461.5
     - 20,080.5 / 14,586.5
   * - Upsizing, downsizing and removed cells
     - +26,781.9 / −12,500.7 / −43,427.9
     - +31,798.0 / −10,521.3 / −46,701.0
   * - Hold buffers
     - 4,305.4
     - 3,927.5 added, 4,073.9 standing (0.74%)
   * - Antenna diodes and repeaters
     - 623.1
     - 216.5
   * - ECO
     - 330.3
     - 0 (no cell changed)
   * - Total in the sign-off's count
     - 559,815.7 (560,146.0 after its ECO)
     - 549,877.4

Growth by stage: placement +37,322.0 µm², the clock tree +13,240.2, repair after the tree
+60,909.7, routing +20,522.2 (repair on the global routes before detailed routing; no routed round
repaired anything). The widened crossing channel shortened the wires (2,293 mm against 2,484 mm in
runs/signoff-06.rst), and repair after the tree and at routing added 6,294.8 µm² less than on
the layout of runs/signoff-05.rst (81,431.9 against 87,726.7), with no ECO; the total is 9,938.3 µm² less.

Not read: the flow's logs were not compared with the counts here; the classification follows the
names that each stage gives its cells.
