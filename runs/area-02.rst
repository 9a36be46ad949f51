area-02: standard-cell area from synthesis to the sign-off, with spares and fitted wire values
================================================================================================

The standard-cell area of the finished layout of runs/signoff-05.rst grows from 413,128.7 µm² at
scan area to 559,815.7 µm² in the sign-off's count (cell_area_um2, 58,801 cells), against
531,279.5 µm² for the layout of runs/signoff-02.rst (runs/area-01.rst). The breakdown was run with
`make area-report` (scripts/area_breakdown.py over the stage DEFs from the floorplan to the
finished layout, reconciled to the sign-off's report.json of runs/signoff-05.rst to 0.0000%, with
no cell unclassified). The sign-off counts every cell of the rows with a pin besides its supplies,
and leaves out taps (14,401.3 µm²), fill (241,344.0 µm²) and decaps (none).

.. list-table:: Area added by cause over all stages (µm², share of the sign-off's count)
   :header-rows: 1

   * - Cause
     - runs/signoff-02.rst
     - runs/signoff-05.rst
     - Moved by
   * - Synthesized netlist
     - 371,964.2 (70.0%)
     - 371,964.2 (66.4%)
     -
   * - Scan swap
     - 41,164.5 (7.7%)
     - 41,164.5 (7.4%)
     -
   * - Spare cells
     - 0
     - 4,107.7 (0.73%)
     - spares
   * - Clock tree
     - 12,953.7 (2.4%)
     - 13,220.2 (2.4%)
     - wire values
   * - Repair buffers: placement, after the tree, routing
     - 28,996.6 / 54,240.8 / 4,860.9
     - 37,594.8 / 65,111.2 / 13,494.2
     - wire values, extraction
   * - Restructured logic after the tree and at routing
     - 6,423.7 (routing only)
     - 15,168.3 / 18,461.5
     - wire values, extraction
   * - Upsizing, downsizing and removed cells
     - +21,076.5 / −9,912.0 / −10,623.9
     - +26,781.9 / −12,500.7 / −43,427.9
     - wire values, extraction
   * - Hold buffers
     - 5,395.2 (1.02%)
     - 4,305.4 (0.77%)
     - extraction
   * - Antenna diodes and repeaters
     - 782.0
     - 623.1
     -
   * - ECO
     - about 100
     - 330.3 (37 repair buffers, 12 hold buffers, one antenna repeater, 17 cells resized), the
       layout of runs/signoff-06.rst, 560,146.0 µm² in all
     - extraction
   * - Total in the sign-off's count
     - 531,279.5
     - 559,815.7
     -

Growth by stage: placement +40,985.6 µm² (place's repair at the fitted wire values, against
+31,553.9 before), the clock tree +13,220.2, repair after the tree +59,101.7, routing +28,625.0.

Which parts the correlation moves. The fitted wire values raise the resistance that placement, the
clock tree and global routing see (1.55 Ω/µm on signal wires at ss against the platform's 0.89),
so repair at placement inserts 30% more buffer area and repair after the tree more buffers and
restructured logic. The routed rounds on the sign-off's extraction add repeaters, restructured logic
and upsizing at routing (13,494.2 µm² of buffers against 4,860.9), where before the ECO did a little
of that on the sign-off's parasitics. Hold repair needs less, because the clock tree and the wires
are timed closer to what the sign-off reads. The spares add 0.73% of the count. The area grows by
5.4% in all, and the utilization with macros and taps is 89.9%. The layout of runs/signoff-03.rst,
whose rounds routed only the changed nets again, counted 550,822.0 µm².

Not read: the flow's logs were not compared with the counts here; the classification follows the
names that each stage gives its cells.
