power-01: where the 84.0 mW of release 1.1.1 go
================================================

`make power-report POWER_RUN_DIR=/var/cache/rel111/signoff/mtse_eco1` ran scripts/power_breakdown.py
(5 s) on the mtse_eco1 sign-off run of runs/release-1.1.1.rst, read in place in the folder that the
run left and not changed. That run judged the ECO's layout (metal_eco.def) and gave power_mw 84.008.
Its power check computed every instance's power at tt_025C_1v80 with the parasitics of the routed
layout and the activity of the testbench run workload (seed 1) on the final netlist, 120,082 clk
cycles (1.563 ms) without cell delays, so glitch power is left out. The SRAM figures rest on the
macros' typical-only Liberty and on the fixed 4 mW per macro of the limits, so every figure here is
an estimate. The script found a group for every one of the 125,597 instances, and the groups meet
the run's figures:

.. code-block:: text

    power: groups against the instances' total               48.0085 mW against    48.0085 mW, ok
    power: groups and allowance against power_mw             84.0085 mW against    84.0085 mW, ok
    power: macros and allowance against macro_power_mw       56.2536 mW against    56.2536 mW, ok
    power: internal power against internal_power_mw          34.8406 mW against    34.8406 mW, ok
    power: PASS

`make power-faults` on the same run passed 8 of 8 (the run as it stands, and seven bad copies: a
line removed, a total raised by 1 µW, a number spoiled, an unknown cell name, a missing SRAM clock
activity, a doubled SRAM clock energy and power_mw raised by 0.02 mW).

Breakdown
---------

.. list-table:: Workload power by group (share of 84.008 mW)
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - SRAM clock pins, 11 ports clocked in every cycle
     - 20.092
     - 23.9%
   * - SRAM leakage and pin power
     - 0.162
     - 0.2%
   * - Fixed SRAM power of the limits, 9 macros at 4.0 mW
     - 36.000
     - 42.9%
   * - Clock trunk and branch heads (clk_trunk, clk_tap, clk_branch, pads, macro clock buffers)
     - 0.877
     - 1.0%
   * - Clock tree below the 12 ungated branch heads
     - 3.653
     - 4.3%
   * - Clock tree below the unit gates (engine 1.385, weighting 1.304, capture 0.030)
     - 2.718
     - 3.2%
   * - cfg_clk tree
     - 0.485
     - 0.6%
   * - Unit clock gates, 13 copies
     - 0.074
     - 0.1%
   * - Unit registers
     - 10.855
     - 12.9%
   * - Unit logic
     - 3.876
     - 4.6%
   * - Flow cells charged to the unit whose pins they drive
     - 4.735
     - 5.6%
   * - Flow cells that drive several units, only output ports or nothing
     - 0.482
     - 0.6%
   * - Total
     - 84.008
     - 100%

The standard cells draw 27.75 mW. The sign-off's own split agrees with these groups: its
clock_power_mw (7.807) is the clock network and the unit gates, its sequential_power_mw (10.855)
is the unit registers, and its combinational_power_mw (9.093) is the unit logic and all the flow
cells. The 0.482 mW left in their own group are 1,260 flow cells, mostly repair buffers and the
scan_en tree, that drive pins of several units (0.18 mW of them the butterfly operands that reach both u_fft and u_power),
145 buffers of output ports and 543 unused spare cells.

SRAM ports
----------

Each port's clock power is the toggle rate of its clock pin in the activity times the energy per
edge of the run's SRAM Liberty (13.81 pJ for the 32x512, 9.59 pJ for the 32x256, on either edge and
whatever csb is). The access share is the share of clk cycles in which the port's csb pin is low,
from its duty in the activity. Every clocked port is clocked in every clk cycle, and port 1 of the
seven single-port memories is never clocked.

.. list-table:: SRAM ports against the plan's estimate (plan: steady state, this run: whole workload)
   :header-rows: 1

   * - Port
     - Clock mW
     - Access share, this run
     - Access share, plan
     - Gated mW
     - Saving, this run
     - Saving, plan
   * - u_capture_ram0 port 0
     - 2.121
     - 6.8%
     - 10%
     - 0.145
     - 1.976
     - 1.9
   * - u_capture_ram1 port 0
     - 1.473
     - 3.0%
     - 5%
     - 0.044
     - 1.429
     - 1.4
   * - u_taper_ram port 0
     - 2.121
     - 9.1%
     - 13%
     - 0.193
     - 1.928
     - 1.8
   * - u_fft_bank0 port 1
     - 1.473
     - 42.6%
     - 67%
     - 0.628
     - 0.845
     - 1.0 for both banks
   * - u_fft_bank1 port 1
     - 1.473
     - 42.6%
     - 67%
     - 0.628
     - 0.845
     -
   * - u_eigen_ram0 port 0
     - 2.121
     - 8.3%
     - about 5%
     - 0.176
     - 1.945
     - 8.0 for all four
   * - u_eigen_ram1 port 0
     - 2.121
     - 8.3%
     - about 5%
     - 0.176
     - 1.945
     -
   * - u_eigen_ram2 port 0
     - 2.121
     - 5.5%
     - about 5%
     - 0.118
     - 2.003
     -
   * - u_eigen_ram3 port 0
     - 2.121
     - 5.5%
     - about 5%
     - 0.118
     - 2.003
     -
   * - u_fft_bank0 and u_fft_bank1 port 0, ungated
     - 2 × 1.473
     - 42.6%
     -
     - 2 × 1.473
     - 0
     - 0
   * - Sum
     - 20.092
     -
     -
     - 5.171
     - 14.921
     - about 14

The 20.1 mW of clocked ports equal the plan's figure. The workload runs five frames through the
engine in 7.8 frame periods and waits for the first frame at its start, so the capture and taper
memories act in a smaller share of its cycles than in steady state. The butterfly reads of port 1
come to 51,200 cycles, exactly five times the plan's 10,240. The eigenspectrum memories act in more
cycles than the plan's table gives. Memories 0 and 1 act in 1.5 times as many cycles as memories 2
and 3, which fits three fills of buffer A and two of buffer B. Each memory then acts in 3,328
cycles for each frame that it holds, more than the table's 1,056 writes and 512 reads. The saving
of the four gates is 7.9 mW here and stays close to the plan's 8.0 mW, because each memory still
idles in about nine cycles of ten.

Release 2.0 estimate
--------------------

If each gated port is clocked only in the cycles in which its csb is low (its rising edge and the
falling edge after it), with port 0 of both FFT banks clocked in every cycle, the nine gated ports
draw 2.226 mW instead of 17.146 mW:

.. code-block:: text

    power: SRAM clock pins draw 20.092 mW; clocked only in the cycles that they act, u_fft_bank0.u_macro.clk0
    and u_fft_bank1.u_macro.clk0 kept clocked, they would draw 14.921 mW less, and power_mw would be 69.09
    instead of 84.01

So release 2.0 should reach about 69.1 mW on this workload, 2.9 mW under the 72 mW goal, before any
idle-switching fix. The estimate leaves out the nine gates themselves and the nine macro clock
buffers that they replace (0.035 mW here). The unit gates of this run, sdlclkp_4 on larger trees,
draw 2.7 µW closed most of the time and 7 to 11 µW open in half the cycles, so the nine port gates
should cost a few hundredths of a milliwatt, about what the buffers cost. It also leaves out any
change in the wrappers' registers and in the new layout's clock tree.

Unit gates
----------

Each gate copy's open share is the toggle rate of its GCLK pin over that of its CLK pin. Every
copy of a gate has the same share. The engine and weighting gates open for as long as the schedule
gives their units work for the five frames (four passes of 3,190 cycles, and 512 × 21 / 2 = 5,376
weighting cycles, per frame). The capture gate opens for about three cycles for each sample.

.. list-table:: Unit gates
   :header-rows: 1

   * - Gate
     - Copies
     - Open share
     - Scheduled work over the workload
     - Tree below, mW
   * - u_engine_gate (u_taper, u_fft, u_power)
     - 4
     - 52.9%
     - 53.1% (5 × 12,760 cycles)
     - 1.385
   * - u_weighting_gate (u_weighting)
     - 7
     - 21.7%
     - 22.4% (5 × 5,376 cycles)
     - 1.304
   * - u_capture_gate (most of u_capture)
     - 2
     - 5.1%
     - 1.7% of cycles bring a sample
     - 0.030

Standard-cell consumers
-----------------------

"Clocked" is the share of its root clock's cycles in which a unit's registers are clocked, and
"changes" the share of those clocked edges at which their outputs change. The figures in parentheses
come from the same script with `--depth 3`, which names units down to the lanes and the FFT's parts.
Flow cells are the repair, hold and antenna buffers and restructured logic that drive this unit's
pins alone.

.. list-table:: Units by power (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Register mW
     - Clocked
     - Changes
     - Logic mW
     - Flow cells mW
     - Total mW
   * - u_weighting (lanes 2.92 and 2.74)
     - 3,473
     - 3.117
     - 21.8%
     - 22.0%
     - 1.700
     - 2.102
     - 6.919
   * - u_fft (butterfly 2.70, twiddle 0.30)
     - 710
     - 1.663
     - 52.9%
     - 36.6%
     - 1.123
     - 1.283
     - 4.069
   * - u_power (u_even 1.21, u_odd 0.84)
     - 359
     - 0.728
     - 52.9%
     - 21.0%
     - 0.864
     - 0.590
     - 2.183
   * - u_regs (277 on cfg_clk, 152 on clk)
     - 429
     - 1.209
     - 100%
     - 0.7%
     - 0.006
     - 0.038
     - 1.254
   * - u_output
     - 213
     - 0.801
     - 100%
     - 0.3%
     - 0.002
     - 0.008
     - 0.811
   * - u_taper
     - 237
     - 0.422
     - 52.9%
     - 5.9%
     - 0.087
     - 0.098
     - 0.607
   * - Nine SRAM wrappers
     - 726
     - 2.383
     - 100%
     - 1.0% to 2.7%, FFT banks 18.6%
     - 0.012
     - 0.565
     - 2.961
   * - u_sequencer
     - 82
     - 0.302
     - 100%
     - 0.0%
     - 0.000
     - 0.000
     - 0.302
   * - u_capture
     - 338
     - 0.205
     - 15.8%
     - 2.0%
     - 0.012
     - 0.022
     - 0.239

The unit gates already stop the engine and the lanes while they have no frame to work on, so the
idle switching lies inside the engine's time and in the units on the ungated clocks. The largest
part of it is in u_power, 2.18 mW for a unit whose work is the unloads, 264 of every 3,190 engine
cycles (8%). Its inputs are the butterfly operands of u_fft (unload_data0 and unload_data1 are
operand_a and operand_b), and the squaring pipeline of u_even and u_odd has no enable, so its
registers take new values at 21% of the engine's edges and its multipliers switch through every
butterfly. u_taper works only in the loads (532 of 3,190 cycles) but its 0.42 mW of registers are
clocked in every engine cycle, and their outputs change at 5.9% of those edges. u_fft's butterfly
and twiddle registers are clocked through the loads and unloads too, a quarter of the engine's time,
where the butterflies have no work. On the ungated clocks, 4.7 mW of registers are clocked in every
cycle while their outputs change at few of those edges: the nine wrappers (2.38 mW, read-data
registers included, at 1.0% to 2.7% of the edges and 18.6% in the FFT banks), u_regs (1.21 mW,
0.7%), u_output (0.80 mW, 0.3%) and u_sequencer (0.30 mW, none). The 3.65 mW of tree below the
ungated branches serves mostly these registers and the macro clock pins. The lanes are the largest
consumer, but they are clocked only while they have work, and their registers change at 22% of their
edges.

What is open
------------

- The 2.0 figure is an estimate from the activity of release 1.1.1. The new layout, its clock tree
  and the sign-off's own run of release 2.0 decide it. Run `make power-report` on that run.
- The run gives only the whole workload's average activity of each pin, so how much of the lanes'
  logic, or of u_fft's, switches while its unit has no work could not be measured.
- 1,260 flow cells (0.48 mW) drive pins of several units and stay in their own group.
- The activity has no cell delays, so glitch power is not in any figure.
