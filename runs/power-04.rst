power-04: workload power at 92.16 MHz
=====================================

The sign-off's power check runs the testbench's workload on the routed netlist at the typical
corner and at the SDC's period, with each SRAM at its Liberty's pin energy and the 36 mW
allowance added. This record compares the layout of the grade's RTL freeze at 10.85 ns
(runs/closure-03.rst, attempt 1) with release 2.0 at 13.02 ns, by the groups of `make
power-report` on each run's tables. Every figure rests on the SRAMs' typical-only views and is an
estimate. The freeze layout misses setup, so its figures may move with the closure.

.. list-table:: Workload power by group (mW)
   :header-rows: 1

   * - Group
     - Release 2.0 at 76.8 MHz
     - Release 2.0 scaled to 92.16 MHz
     - RTL freeze at 92.16 MHz
   * - Fixed SRAM allowance
     - 36.000
     - 36.000
     - 36.000
   * - Units' registers and logic
     - 16.510
     - 19.812
     - 20.179
   * - Clock tree and gates
     - 5.957
     - 7.148
     - 7.596
   * - SRAM clock pins and the rest of the macros
     - 5.333
     - 6.400
     - 6.335
   * - Flow cells (repair, port and scan trees)
     - 0.288
     - 0.346
     - 0.261
   * - Total (power_mw)
     - 64.088
     - 69.706
     - 70.370

The scaled column multiplies everything but the allowance by 1.2, as the limits' goal does; the
cfg_clk tree (0.439 mW) runs at 50 MHz at both grades, so that column overstates it by 0.09 mW.
The freeze draws 0.66 mW more than release 2.0 scaled, against a goal of at most 79 mW.

.. list-table:: Largest groups (mW)
   :header-rows: 1

   * - Group
     - Release 2.0 at 76.8 MHz
     - RTL freeze at 92.16 MHz
   * - u_weighting
     - 6.768
     - 8.624
   * - u_fft
     - 4.279
     - 4.919
   * - Clock tree below the unit gates
     - 2.464
     - 3.565
   * - FFT banks' SRAM clocks and pins
     - 4.241
     - 5.063
   * - Clock tree below the ungated branches
     - 1.831
     - 2.085
   * - u_regs
     - 1.243
     - 1.365
   * - Trunk and branch heads
     - 0.965
     - 1.271
   * - u_output
     - 0.813
     - 0.985
   * - u_power
     - 0.744
     - 0.948
   * - u_taper
     - 0.607
     - 0.842

u_weighting grew by 27% against the clock's 20%: the seventh bin position, the reciprocal's stage
and the replicated selects add registers, all behind the weighting gate. The tree below the unit
gates grew by 45%, since the new pipeline registers of the lanes, the squarers and the taper
unit hang there. Every new register sits behind its unit's gate: on the layout of attempt 3 of
runs/closure-03.rst, `make gate-use` traced 1,393 registers to the engine gate (release 2.0:
1,306), 3,621 to the weighting gate (3,468), 302 to the capture gate (300), 559 to the memory
wrappers' gates and 999 to the free clock (998).
