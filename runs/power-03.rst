power-03: idle switching in release 2.0
========================================

Release 2.0 as first declared (commit 5a16072) met the 72 mW goal with its SRAM port gates alone,
at 69.669 mW. This record measures where the block still switched without work, and what the two
changes that followed saved: the eigenspectrum squarers' inputs held at zero outside the unload,
and a register gate in front of each gated port 0's wrapper registers. Every power figure rests on
the SRAMs' typical-only views and the 4 mW allowance for each SRAM, and is an estimate.

Unit gates against their units' work
------------------------------------

`make gate-use` runs the testbench's workload (seed 1) on a flat netlist with a watch bound to
every scan register cell. A script first traces each register's clock pin through the buffers to
a clock gate or the clock port and appends the gate to the register's name, so each watch knows
its gate. At each rising edge a register counts as changing when its next state, with enable and
scan input, differs from its output. On the layout of commit 5a16072:

.. code-block:: text

    gate use: engine     1306 registers, open in  63483 of 120108 clk cycles ( 52.9%), some register changes in  63440 ( 52.8%),  26.5% of clocked edges change a register
    gate use: weighting  3468 registers, open in  26052 of 120108 clk cycles ( 21.7%), some register changes in  26052 ( 21.7%),  21.8% of clocked edges change a register
    gate use: capture     300 registers, open in   6156 of 120108 clk cycles (  5.1%), some register changes in   4621 (  3.8%),   5.3% of clocked edges change a register
    gate use: none       1550 registers, open in 120108 of 120108 clk cycles (100.0%), some register changes in 114562 ( 95.4%),   3.1% of clocked edges change a register

Each unit gate opens only where its unit works: the engine gate is open in 43 cycles in which no
register behind it changes, the weighting gate in none, and the capture gate in 1,535 (1.3% of
the cycles, 0.04 mW of tree power at most). The idle switching lay elsewhere. The 1,550 registers
on the free clock change at only 3.1% of their edges, and 552 of them are the seven gated
wrappers' own registers. Inside the engine, 26.5% of the clocked edges change a register, and the
squarers of u_power followed the butterfly operands, which are also the unload data, through every
FFT pass: the squarer input watch counts 47,000 engine cycles with the operands moving outside the
unload against 5,120 unload cycles.

Fixes and their effect
----------------------

.. list-table:: Workload power by group, sign-off power check of each layout
   :header-rows: 1

   * - Group
     - Commit 5a16072 (mW)
     - Release 2.0 (mW)
   * - SRAM clock pins
     - 5.171
     - 5.171
   * - SRAM leakage and pin power, fixed SRAM power of the limits
     - 36.163
     - 36.162
   * - Clock network (trunk, branch heads, trees below the free branches and unit gates, cfg_clk)
     - 7.625
     - 5.700
   * - Tree below the register gates
     - 0
     - 0.174
   * - Unit, port and register gates
     - 0.117
     - 0.125
   * - The seven gated wrappers' registers and their flow cells
     - 1.895
     - 0.306
   * - u_power
     - 2.256
     - 0.744
   * - Other units' registers, logic and flow cells
     - 15.862
     - 15.419
   * - Flow cells of no one unit
     - 0.579
     - 0.288
   * - Total (power_mw)
     - 69.669
     - 64.088

The squarer inputs took u_power from 2.256 to 0.744 mW. u_fft fell from 4.666 to 4.279 mW with
them, since its operand registers no longer drive the squarers. The register gates took the
gated wrappers' registers from 1.895 to 0.306 mW and the free branches' trees from 3.364 to 1.831
mW, for 0.174 mW of new tree behind the gates. The register clock watch counts 4,667 to 16,200
register clock edges in a wrapper over the 120,071 cycles of the run, about 1.1 to 1.6 edges for
each access. The total fell by 5.58 mW to 64.088 mW. The first figure comes from the clean
`make signoff` run of commit 5a16072 and the second from the `--record` run of runs/route-05.rst;
`make power-report` broke both down and passed its sums against the sign-off's figures.

On the release 2.0 layout the gate use report adds the register gates as a domain of their own:

.. code-block:: text

    gate use: engine     1306 registers, open in  63483 of 120108 clk cycles ( 52.9%), some register changes in  63440 ( 52.8%),  21.3% of clocked edges change a register
    gate use: wrapper     559 registers, open in  43937 of 120108 clk cycles ( 36.6%), some register changes in  43937 ( 36.6%),  11.7% of clocked edges change a register
    gate use: none        998 registers, open in 120108 of 120108 clk cycles (100.0%), some register changes in 112382 ( 93.6%),   4.2% of clocked edges change a register

The wrapper line counts a cycle as open where any of the seven gates is open.

Left as it is
-------------

- The engine's registers. Only 21.3% of the engine gate's clocked edges change a register: the
  taper multiply's registers idle through the FFT passes and the butterfly's through the load.
  Finer gates would need new branches of the clock tree, whose insertion delay at the slow corner
  is 0.030 ns under its limit.
- The FFT banks' wrapper registers (0.5 mW each, with their flow cells). Each bank acts in 42.6% of
  the cycles, so a gate would save about half of their register power, and none was tried.
- u_regs and u_output (2.1 mW together). Their registers change at under 1% of their edges, but
  both run on the free clock with enables, and a gate for them was not tried.

What was not checked: power at the slow and fast corners, glitch power (the workload runs without
cell delays), and power of other testbench runs.
