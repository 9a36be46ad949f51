Synthesis at one, two and three lanes
=====================================

The first synthesis of the complete RTL was run once for each value of `LANES`, with the flow's
synthesis script at the slow corner (ss_100C_1v60), the approved cells and the func constraints.
`LANES` is set to the value whose count lies nearest the planned 38,000 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Distance from 38,000
     - Standard-cell area, flops at scan area (µm²)
   * - 1
     - 26,322
     - −11,678
     - 306,901
   * - 2
     - 34,921
     - −3,079
     - 394,456
   * - 3
     - 44,542
     - +6,542
     - 486,085

`LANES` stays at 2. One lane adds about 9,600 cells (8,000 in the lane itself, the rest in the
lane's share of the reading, serializing and LEAK logic), against the plan's 7,500.

Cells by unit at two lanes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan's estimate
   * - u_weighting (two lanes)
     - 19,763
     - 15,000
   * - u_fft
     - 5,188
     - 9,500
   * - u_power
     - 2,861
     - 3,000
   * - u_taper
     - 2,143
     - 3,000
   * - u_capture
     - 2,147
     - 2,000
   * - u_regs
     - 992
     - 1,500
   * - u_output
     - 414
     - 800
   * - u_sequencer
     - 185
     - 600
   * - memory wrappers (nine)
     - 932
     - 100 with the other wrappers
   * - top level, synchronizers and clock gates
     - 296
     -
   * - Total
     - 34,921
     - 35,500 before the flow's additions

The plan's estimates sum to 35,500 before the flow adds port buffers, the clock tree and hold
buffers (design review R13). The count was taken from commit 877735d with the exponent limits of
the working float in place.
