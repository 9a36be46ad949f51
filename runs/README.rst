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

.. _layout-floorplan-01: layout-floorplan-01.rst
.. _layout-place-01: layout-place-01.rst
.. _layout-cts-trial-01: layout-cts-trial-01.rst
