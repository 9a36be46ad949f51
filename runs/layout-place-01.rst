layout-place-01: placement against the region ceilings
=======================================================

The first placement used timing-driven global placement with the placer's own repair, which
sizes and buffers while it places. On the netlist of 33,947 cells it added 77,347 µm² (20.9%) in
its first pass, mostly chains of up to ten buffers on the high-fanout weighting controls. The half-
spines then ended at 0.673 and 0.691 against their ceiling of 0.65, and two channels at 0.515 and
0.512 against 0.50. The placer now weights nets by timing but does not repair
(`-keep_resize_below_overflow 0`), and repair_design follows after the chains are stitched.

Soft blockage stripes over the band and the channels were tried next, to hold them under their
ceilings, both set ahead of placement and fed back from a first placement. A partial blockage with
a density limit was tried first, but legalization treated it as hard and moved cells 69 µm on
average. On one netlist of 34,921 cells:

.. list-table::
   :header-rows: 1

   * - Region (ceiling)
     - No stripes (kept)
     - Stripes over 15% of the band and 10% of each channel
     - Stripes over 15% of the band
   * - Band (0.45)
     - 0.447
     - 0.410
     - 0.409
   * - Half-spines (0.65)
     - 0.639, 0.636
     - 0.651, 0.629
     - 0.614, 0.613
   * - Channels (0.50), highest
     - 0.337
     - 0.308
     - 0.416
   * - WNS / TNS (ns)
     - −0.968 / −7.055
     - −2.574 / −46.221
     - −1.329 / −16.764
   * - Trial tree at ss, insertion / skew (ns)
     - 3.342 / 0.600
     - 3.618 / 0.659
     - 3.666 / 0.562

The stripes spread datapaths such as the taper multiply over the band and the half-spines, which
cost up to 1.6 ns of slack and lengthened the clock tree, so the flow places without them. The
band then stands at 0.447, just under its ceiling, and is the first region to watch as the
netlist grows.

With the placer's repair off, the worst paths run from u_weighting's shared controls (slot,
lambda_weight_mantissa) through 3 to 4 ns of buffers into both lanes, which stand in different
half-spines. On the netlist of 33,713 cells, repair_timing at placement closed them (+0.430 ns)
but added 40,000 µm² and put the half-spines at 0.69, so a timing-closed placement does not fit
the 0.65 ceiling at 46% utilization. Copies of those control registers for each lane, or a higher
half-spine ceiling, would remove the conflict.

Other figures of the kept run: 726 memory pin registers placed beside their pins before global
placement, the worst read-data load 8.14 fF against 27.56 fF with every capture register within
40 µm of its pin, scan_en buffered as a tree of 336 buffers in two levels below its port buffer
(6,383 loads, at most 20 on a net), and eight chains of 797 or 798 flops with one lock-up latch
where a chain passes from clk to cfg_clk.

The netlist changed between some of these runs, and the slack moved by up to 1 ns with it, so
only runs on the same netlist are compared above. Not checked: hold, routing and the region
figures after the clock tree.
