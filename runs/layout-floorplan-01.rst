layout-floorplan-01: floorplan of the synthesized netlist
==========================================================

The floorplan stage sized the outline from the area report (34,921 cells, 394,456 µm² with every
flop at its scan twin's area) and placed the nine memories, the pins and the power grid. The
placement flow, floorplan to detailed placement, runs in 30 to 45 s on 8 threads, most of it in
global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate (0.45 mm² of cells)
     - This run
   * - Core
     - 2,282.98 × 1,428.00 µm
     - 2,240.20 × 1,400.80 µm, 45.94% utilization
   * - Die
     - 2,319.78 × 1,449.76 µm
     - 2,277.00 × 1,422.56 µm
   * - Half-spines
     - 218.50 µm
     - 197.11 µm
   * - Side columns
     - band 58.08, channels 59.56 and 59.56 µm
     - band 51.58, channels 52.66 and 45.76 µm
   * - Centre column
     - band 58.08, channels 57.90, 57.90 and 61.62 µm
     - band 51.58, channels 51.00, 51.00 and 54.72 µm
   * - Fit of the side columns
     - needs 1,382.32 µm
     - needs 1,382.32 µm of 1,400.80 µm
   * - Pin pitch west and east of clk
     - 13.34 and 3.22 µm
     - 12.42 and 2.76 µm

The three top memories end on one grid line (1,360.10 µm), so the band is straight. About 10,760
tap cells were placed, 103 met5 straps lie on the chip's grid, and 18 pin spans in front of memory
faces are kept free of met4 straps. The first version spread the spare height column by column,
which left the top memories on different grid lines and the band 41.96 µm deep at the side
columns. It also checked the fit with 6.9 µm of grid allowance on every gap (1,390.3 µm needed),
where stacking at the narrowest legal channels needs 1,382.32 µm, as the plan computes.

Flow guards
-----------

Each guard of the flow through global placement was shown to stop the run on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Stage
     - Message
   * - func.sdc with `get_ports spec_ready_typo`
     - floorplan
     - constraint matches nothing: get_ports spec_ready_typo
   * - func.sdc without the spectrum output delays
     - floorplan
     - There are 42 unconstrained endpoints ... constraints leave endpoints untimed
   * - u_eigen_ram0 moved by 1 nm
     - global placement
     - u_eigen_ram0.u_macro at (18401 481260) is off the manufacturing grid ... illegal macro placement
   * - vccd1 of u_eigen_ram0 on a stray net
     - global placement
     - open supply pin u_eigen_ram0.u_macro/vccd1 ... 1 supply pins are not on VDD or VSS
   * - minimum channel of 53 µm
     - floorplan
     - column west does not fit: 1409.92 um needed, the core is 1400.80 um high

The floorplan check holds the placed layout to these figures. tests/check_floorplan_faults.tcl
runs it on the placed DEF (passes) and on two faulty copies, one with the clk pin moved west
(fails: port clk stands west of smp_q[0]) and one with u_eigen_ram0 turned from S to FN (fails:
u_eigen_ram0 turns its data pins S, not north).

The clk1 pins of the seven single-port memories are tied low, so check_setup lists them as
unclocked. The flow lets these seven pass and stops on any other unclocked register.
