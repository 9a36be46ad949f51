area-02: standard-cell area from synthesis to the sign-off, with spares and fitted wire values
================================================================================================

The standard-cell area of the layout that runs/signoff-03.rst judged grows from 413,128.7 µm² at
scan area to 550,822.0 µm² in the sign-off's count (cell_area_um2, 57,935 cells), against
531,279.5 µm² for the layout of runs/signoff-02.rst (runs/area-01.rst). The breakdown was run with
`make area-report` (scripts/area_breakdown.py over the stage DEFs from the floorplan to the
finished layout, reconciled to the sign-off's report.json of runs/signoff-03.rst to 0.0000%, with
no cell unclassified). The sign-off counts every cell of the rows with a pin besides its supplies,
and leaves out taps (14,401.3 µm²), fill (250,337.6 µm²) and decaps (none).

.. list-table:: Area added by cause over all stages (µm², share of the sign-off's count)
   :header-rows: 1

   * - Cause
     - runs/signoff-02.rst
     - runs/signoff-03.rst
     - Moved by
   * - Synthesized netlist
     - 371,964.2 (70.0%)
     - 371,964.2 (67.5%)
     -
   * - Scan swap
     - 41,164.5 (7.7%)
     - 41,164.5 (7.5%)
     -
   * - Spare cells
     - 0
     - 4,107.7 (0.75%)
     - spares
   * - Clock tree
     - 12,953.7 (2.4%)
     - 14,246.2 (2.6%)
     - wire values
   * - Repair buffers: placement, after the tree, routing
     - 28,996.6 / 54,240.8 / 4,860.9
     - 34,608.2 / 64,536.9 / 13,675.6
     - wire values, extraction
   * - Restructured logic after the tree and at routing
     - 6,423.7 (routing only)
     - 13,778.2 / 7,763.7
     - wire values, extraction
   * - Upsizing, downsizing and removed cells
     - +21,076.5 / −9,912.0 / −10,623.9
     - +23,790.3 / −10,032.1 / −37,636.1
     - wire values, extraction
   * - Hold buffers
     - 5,395.2 (1.02%)
     - 4,732.0 (0.86%)
     - extraction
   * - Antenna diodes and repeaters
     - 782.0
     - 386.6
     -
   * - ECO
     - about 100
     - none (the judged layout is the one before the ECO)
     -
   * - Total in the sign-off's count
     - 531,279.5
     - 550,822.0
     -

Growth by stage: placement +37,307.0 µm² (place's repair at the fitted wire values, against
+31,553.9 before), the clock tree +14,246.2, repair after the tree +54,504.8, routing +26,880.8.

Which parts the correlation moves. The fitted wire values raise the resistance that placement, the
clock tree and global routing see (1.55 Ω/µm on signal wires at ss against the platform's 0.89),
so repair at placement inserts 19% more buffer area, the tree 10% more cells, and repair after the
tree more buffers and restructured logic. The routed rounds on the sign-off's extraction add
repeaters and upsizing at routing (13,675.6 µm² of buffers against 4,860.9), where before the ECO
did a little of that on the sign-off's parasitics. Hold repair needs less, because the clock tree
and the wires are timed closer to what the sign-off reads. The spares add 0.75% of the count.
The area grows by 3.7% in all, and the utilization with macros and taps is 89.6%.

Not read: the flow's logs were not compared with the counts here; the classification follows the
names that each stage gives its cells.
