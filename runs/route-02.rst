route-02: the clk trunk and its balance after routing
======================================================

The clk tree now follows the plan. Below the pin, one clkinv_8 for each half of the die drives the
head of its half-spine and a band driver. The head feeds a cell at the middle of the half-spine,
which feeds one cell at the middle of each half, which drives two of the four taps of the half-spine.
The band driver feeds two taps in the band, one over the side column and one between the half-spine
and the pin, through two more cells that make up the depth. Every tap lies four inverters from the
pin. At each tap stand a copy of each unit's clock gate for that unit's registers there and a
clkbuf_8 for the ungated ones, 26 branches in all, and the tree builder builds below each branch
alone. Each register goes to the nearest tap along the open area, a channel's registers through the
channel's open end. A memory's read-data registers all go to the tap nearest to its clock pin. The
memory clock pin then hangs, through a clkbuf_2 beside it, on the leaf of the read-data register
nearest to the pin. Finally the early branches are delayed with clkbuf_2 cells ahead of their heads,
and cfg_clk with a chain ahead of its own tree to the mean arrival of clk, because shift mode times
both pins as one tester clock.

The first trunk gave 3.22 ns at the slow corner on placement estimates. Routing then made it worse,
because the routed clock came out 0.15 to 0.28 ns later than the estimate on the half-spine taps and
only 0.05 to 0.08 ns later on the band taps:

.. code-block:: text

    insertion delay 3.503 ns (limit 3.50) at u_eigen_ram0.u_macro/clk0
    skew 0.720 ns (limit 0.70)
    u_fft_bank0.u_macro         clk1      3.183      3.143      3.024   -0.119 LATE

Five causes were found and mended. The tree builder put a clkbuf_8 root below every branch head
(0.37 ns), so its root is now a clkinv_8. Clusters of 160 µm in place of 120 saved a level but left
register clock pins at up to 176 ps at the typical corner after routing; 140 µm with a sink slew
limit of 0.21 ns at the slow corner keeps them under 150 ps. A side memory's clock pin lies up to
500 µm from its data pins, so hanging it on the latest read-data register's leaf stretched that leaf
along the channel. It now hangs on the nearest register's leaf, and the stage puts one more buffer
ahead of a memory whose lag is under 8% of its arrival. Read-data registers of one memory were split
between two taps, and the two branches came out of routing up to 0.2 ns apart. Last, the trunk's
long met4 runs are slower once routed than estimated, about 0.13 ns for each millimetre of trunk at
the slow corner, so each branch is balanced with that bias. Balancing on global-route estimates was
tried as well and gave 3.70 ns, far above the routed figure.

.. list-table::
   :header-rows: 1

   * - Corner
     - Trial tree, placement estimate (ns)
     - First trunk, routed (ns)
     - Kept trunk, routed (ns)
     - Least capture margin, kept (ns)
   * - ss_100C_1v60
     - 3.342 insertion, 0.600 skew
     - 3.503, 0.720
     - 3.198, 0.496
     - 0.071
   * - tt_025C_1v80
     - 1.952, 0.352
     - 2.015, 0.418
     - 1.825, 0.304
     - 0.036
   * - ff_n40C_1v95
     - 1.355, 0.239
     - 1.396, 0.285
     - 1.268, 0.226
     - 0.021

The trial tree was measured on the netlist of 03:53, the first trunk on that of 04:43 and the kept
one on that of 06:18, so the columns compare flows more than netlists. The kept figures are from
`make clock-final`, with parasitics extracted from the routed wires. The trunk is 46 cells, the branches take 73 balancing buffers, and
cfg_clk eight. The largest register clock-pin slew at the typical corner is 122 ps. The capture
margin at the fast corner is thin, 21 ps beyond the specification's 5%, because a clkbuf_2 lags by
about 7% of the arrival there.

Not checked: the trunk on netlists other than those of 04:43, 05:13 and 06:18, and the balance against
the sign-off's own extraction, which takes maximum RC at the slow corner.
