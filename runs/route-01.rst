route-01: global routing through the centre channels
=====================================================

The first global routes after the clock tree overflowed, and detailed routing was not started on
them. On the netlist of 03:53 (33,700 cells) the router reported::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 152% near (897.0, 869.4) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow (279 tracks, 142 on met1 and 137 on met3, all horizontal) sat at the west ends of the
two centre channels between the memories. The placed design alone already asked for 176% there. The
placer had filled those channels with weighting and FFT logic (257 and 305 weighting cells in the
two channels), whose nets left through the same mouths as the banks' pin registers and the routes
between the half-spines. Global-route layer adjustments of 0.45, 0.35, 0.1 and 0.1 only made it
worse (3,754 crowded gcells), so the flow routes without adjustments.

Soft blockages now cover the whole length of both centre channels while the global placer spreads
the cells, and go again before legalization. Kept until the end, they had the legalizer push the FFT
banks' read-data registers up to 143 µm out of the middle channel, which the first sign-off run saw
as 23 `dout` pins over their 27.56 fF limit, up to 50.8 fF. The channel below the centre column is
held at its 40 µm minimum, so the channels between the memories take the spare height (64.80 and
64.80 µm in place of 57.90 and 57.90 on the netlist of 04:40).

On the netlist of 05:13 the placement routed, but the timing repair after the tree grew the cell
area from 449,000 to 509,000 µm² (east half-spine 0.64 to 0.70) and the routes overflowed again
(317 gcells, 477 tracks, at the east mouth of the lower west side channel and at the upper centre
channel). The global placer then aimed its routability at 90% of the routing capacity
(`-routability_target_rc_metric 0.9`) in place of 100%, which routed that netlist. On the netlist
of 05:52 it overflowed by 9 tracks at the upper centre channel, and at 85% the routes after timing
repair on global routes overflowed at the east side channel. The kept flow places at a target
density of 0.58 in place of 0.62 with the routability aim at 85%, and both whole global routes end
without overflow.

Slew repair after the tree keeps 25% of the limit in hand and cuts wires longer than 1,000 µm,
because nets that cross the die came out of detailed routing twice as long as estimated, with slews
of up to 1.26 ns at the slow corner. Repaired after detailed routing instead, every round was taken
back for the setup slack that it cost. Slew repair on global routes was tried as well and overflowed
the upper centre channel again, so it is left out.

.. list-table::
   :header-rows: 1

   * - Netlist, flow
     - Global route
     - Detailed route
   * - 03:53, no blockages, adjustments 0.45/0.35/0.1/0.1
     - overflow, 3,754 crowded gcells
     - not run
   * - 03:53, no blockages, no adjustments
     - overflow, 279 tracks
     - not run
   * - 04:10, centre channels blocked during placement
     - no overflow, 6% of the die over 100%, 137% at most
     - 0 markers, 0 antennas
   * - 05:13, as above
     - overflow, 477 tracks
     - not run
   * - 05:13, routability aim 0.9, blockages off before legalization, slew margin 25%
     - no overflow in either whole global route
     - 0 markers, 0 antennas
   * - 05:52, as above
     - overflow, 9 tracks in 7 gcells
     - not run
   * - 06:18, density 0.58, routability aim 0.85, wires cut at 1,000 µm
     - no overflow in either whole global route
     - 0 markers, 0 antennas

Not checked: whether the next netlist routes with the same margin. The upper centre channel stays
the tightest place (453 nets across its edge against 460 tracks on one trial), and a few percent
more cell area after repair can tip it.
