layout-cts-trial-01: trial clock tree by the tree builder alone
================================================================

This trial tree is the tree builder's own, from the north clk pin. The scripted trunk of
clkinv_8 cells down the two half-spines is not built yet. Before the tree is built, the script
takes the memory clock pins off the net. Afterwards it hangs each one on the leaf net of its
latest read-data register through one clkbuf_2 beside the pin. The seven unused clk1 pins are
tied low and stay off the tree. The fft banks' clk0 pins have no read-data register, because
their port-0 data are never read, and stay on the tree.

The tree cells and clusters were chosen on the netlist of 33,713 cells by the slow-corner figures
of scripts/clock_report.tcl (register and memory clock pins, arrivals midway between early and
late):

.. list-table::
   :header-rows: 1

   * - Tree cells, cluster size, diameter
     - Insertion (ns)
     - Skew (ns)
     - Largest register slew (ps)
   * - clkinv_8, 40, 120 µm (kept)
     - 3.457
     - 0.588
     - 207
   * - clkinv_8, 30, 100 µm
     - 3.770
     - 0.681
     - 170
   * - clkinv_8, 50, 150 µm
     - 3.769
     - 0.748
     - 209
   * - clkinv_8, 40, 200 µm
     - 3.531
     - 0.602
     - 290
   * - clkinv_8, 24, 80 µm
     - 3.875
     - 0.620
     - 116
   * - clkinv_8 and clkinv_4, 40, 120 µm
     - 3.705
     - 0.920
     - 250
   * - clkinv_8 and clkbuf_8, 40, 120 µm
     - 4.060
     - 0.569
     - 230

On the next netlist (34,904 cells) the same settings gave 4.024 ns. The placer had put all three
unit clock gates together at (850, 1080) µm in the west half-spine, while the weighting gate's
3,274 registers centre on x = 1,343 µm and the engine gate's 1,306 on y = 551 µm, so both gated
trees started from a corner. Neither -no_timing nor -max_skew 0.3 changed that. Letting the tree
builder copy the gates into the branches that they feed (-clone_clock_gates, three copies) brought
it to 3.258 ns. The plan's one gate for each half-spine would do the same in the RTL.

The kept flow on the netlist of 34,921 cells gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Least capture margin (ns)
   * - ss_100C_1v60
     - 3.342 (limit 3.5)
     - 0.600 (limit 0.7)
     - 0.079
   * - tt_025C_1v80
     - 1.952
     - 0.352
     - 0.039
   * - ff_n40C_1v95
     - 1.355
     - 0.239
     - 0.022

The latest sink at every corner is a memory clock pin, about 0.27 ns behind its read-data
registers at ss. Every capture register clocks ahead of its memory by more than 5% of the memory's
arrival, least so at the fast corner, where the clkbuf_2 lag is 6 to 7% of the arrival. The
builder's result moves by up to 0.4 ns with its cluster settings and with the placement, and has
gone over 3.5 ns on two of the placements, so the trunk of the plan, estimated at 2.9 ns to the
registers, is the next step before the tree is final. The cfg_clk tree is 12 cells with 1.11 ns of
insertion.

Not checked: routed parasitics, hold, and the clock slew limit at the typical corner.
