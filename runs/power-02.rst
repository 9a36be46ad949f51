power-02: workload power of release 2.0
========================================

The sign-off run with `--record` of the release 2.0 layout (runs/route-04.rst, the version whose
ECO stage moved 19 read-data registers) gave power_mw 69.683 on the testbench's workload run, at
the typical corner and with the limits' 4 mW for each SRAM, against the goal of at most 72.0 and
84.008 for release 1.1.1 (runs/power-01.rst). `make power-report` broke it down as below and
passed its own sums against the sign-off's figures. Every figure rests on the SRAMs' typical-only
views and is an estimate.

.. list-table:: Workload power by group
   :header-rows: 1

   * - Group
     - Release 1.1.1 (mW)
     - Release 2.0 (mW)
   * - SRAM clock pins
     - 20.092 (11 ports clocked in every cycle)
     - 5.171 (9 gated ports, FFT banks' port 0 in every cycle)
   * - SRAM leakage and pin power
     - 0.162
     - 0.163
   * - Fixed SRAM power of the limits
     - 36.000
     - 36.000
   * - Clock network (trunk, branch heads, trees, cfg_clk tree)
     - 7.733
     - 7.638
   * - Unit clock gates, and the port gates in release 2.0
     - 0.074
     - 0.092
   * - Units' registers, logic and the flow cells charged to them
     - 19.466
     - 20.040
   * - Flow cells of no one unit
     - 0.482
     - 0.579
   * - Total
     - 84.008
     - 69.683

Each gated port's clock now toggles in exactly the share of cycles in which the port acts, as the
port clock watch also counts on the RTL and the routed netlist:

.. list-table::
   :header-rows: 1

   * - Port
     - Acts
     - Clock mW, 1.1.1
     - Clock mW, 2.0
   * - u_capture_ram0 port 0
     - 6.8%
     - 2.121
     - 0.145
   * - u_capture_ram1 port 0
     - 3.0%
     - 1.473
     - 0.044
   * - u_taper_ram port 0
     - 9.1%
     - 2.121
     - 0.193
   * - u_eigen_ram0 and u_eigen_ram1 port 0
     - 8.3%
     - 2.121 each
     - 0.176 each
   * - u_eigen_ram2 and u_eigen_ram3 port 0
     - 5.5%
     - 2.121 each
     - 0.118 each
   * - u_fft_bank0 and u_fft_bank1 port 1
     - 42.6%
     - 1.473 each
     - 0.628 each
   * - u_fft_bank0 and u_fft_bank1 port 0, not gated
     - 42.6%
     - 1.473 each
     - 1.473 each

The SRAM clocks fell by 14.9 mW, as power-01 foretold for this workload. The standard cells rose
by 0.6 mW, mostly in the flow's repair buffers and the units' logic of the new layout, so the
total fell by 14.3 mW to 69.683 mW, 2.3 mW under the goal. The unit gates' open shares are those
of release 1.1.1 (engine 52.9%, weighting 21.7%, capture 5.1%), because the units are unchanged.

The largest consumers after the fixed SRAM power are u_weighting (6.8 mW), u_fft (4.7 mW), the
clock tree below the ungated branches (3.4 mW) and u_power (2.3 mW). The always-clocked registers
of the wrappers, u_regs, u_output and u_sequencer still draw about 4.7 mW together; the enables
or gates that would cut them were left out (doc/release_notes.rst, Release 2.0, Not done).

What was not checked: power at the slow and fast corners, glitch power (the workload runs
without cell delays), and power of other testbench runs. The final release run's own figure is
in runs/release-2.0.rst.
