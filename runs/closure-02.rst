closure-02: the crossing channel widened, extraction matched to the sign-off, and the last misses
=====================================================================================================

The layout of runs/signoff-06.rst left three items open: 12 pins over the slew limit and one
repeater over its load limit at ss_100C_1v60, and 0.735 ns of clock skew at the slow corner by the
project's own clock check (`make clock-final`) against the specification's 0.7 ns. This record
gives the cause of each, the runs that tried a fix, and what the flow now does. Every run below
went through the stage named in its row; the thread count does not change a result (the base
flow at 4 and at 8 threads read the same figures in every routed round, and the kept flow wrote
the same routed DEF at both).

Clock skew: the flow's extraction
---------------------------------

The clock check extracted the routed layout with the router's own engine, set to the release that
the sign-off runs. Extracted again with OpenROAD's ``extract_parasitics``, the same rule files and
cut resistances on the same DEF, the sums over the nets of the layout of runs/signoff-06.rst were:

.. list-table::
   :header-rows: 1

   * - Nets
     - Router's engine (pF)
     - OpenROAD (pF)
     - Sign-off's SPEF (pF)
   * - Clock trunk, 16 nets (non-default rule of double spacing)
     - 1.212
     - 1.366
     - 1.366
   * - Branch heads' nets, 12
     - 0.253
     - 0.291
     - 0.291
   * - Nets below the branches, 737
     - 19.931
     - 20.227
     - 20.227
   * - Signal nets named net*, about 11,700
     - 362.359
     - 364.991
     - 364.991

So the router's engine read the clock trunk 11% light, and the east branches came out 0.19 ns
early at the slow corner (u_fft_bank0.p0_wdata_q[29] at 2.722 ns late against 2.912 ns on the
sign-off's parasitics). On OpenROAD's extraction the clock check of that same layout read 0.596 ns
of skew and 3.369 ns of insertion, not 0.735 and 3.327. The flow now extracts routed wires with
OpenROAD on the stage's DEF (tools/extraction.tcl), in the routed rounds, the finished stage, the
ECO's later rounds and the clock check. The skew of 0.735 ns was a figure of the flow's extraction,
not of the layout as the sign-off extracts it.

Slew: the crossing channel
--------------------------

The pins over the slew limit sat on nets that the router took round a crowded place: 1.7 to
2.4 mm of wire for 0.12 to 0.35 mm between the pins, partly on met1 along the die's edge. Upsizing
their drivers to the largest approved buffers (buf_8, clkbuf_8, bufbuf_8) brought the far ends to
0.89 to 1.33 ns only, because the wire's resistance dominates, so the detours themselves had to
go. The global router put the crowding at the mouths of the side columns' channels (up to 146% of
what detailed routing can fill, at (1,628, 455) µm) and across the channel between u_capture_ram1
and u_fft_bank0, where it counted 444 tracks for the nets between the half-spines. About half of
the cells in the side channels near their mouths are repair buffers of the nets that pass them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Judged at
     - Result
   * - Base (layout of runs/signoff-06.rst)
     - none; crossing channel 57.90 µm, middle channel 64.80 µm
     - routed rounds
     - 72 pins over the slew limit after the first detailed route, 51 and 31 after the next rounds
       (each routes every signal net again); ECO to 12 and one load miss
   * - A
     - side channels held to 40% density during global placement
     - global route
     - 485 nets over 444 tracks across the crossing channel: overflow, stopped
   * - C
     - channel mouths kept free 60 µm deep in place of 30 µm
     - global route
     - 499 nets over 444 tracks: overflow, stopped
   * - D
     - 25% density over 90 µm behind each side mouth during global placement
     - routed rounds
     - 52, 44 and 40 pins over, setup −0.586 ns after round 3
   * - ECO in rounds, on the base's finished layout
     - four ECO rounds, each routing only its changed nets again
     - ECO, routed
     - 31, 12 (and one load), 6 (setup −0.289 ns), 4 (−0.550 ns), 4 (and one load, −0.236 ns, worst
       slew 3.43 ns): new repeaters in the crowded places were taken round again
   * - F
     - u_fft_bank0 one grid step (6.9 µm) lower: crossing channel 64.80 µm, middle 57.90 µm
     - routed rounds
     - 13 pins over after the first detailed route; 34 and 31 after rounds that routed every net
       again
   * - G
     - u_fft_bank0 two grid steps lower: crossing channel 71.70 µm, middle 51.00 µm
     - routed rounds
     - no pin over after the first detailed route, setup +0.964 ns, hold −0.020 ns; the round's
       repair (slew with its 25% margin and hold) changed 401 cells, and routing every net again
       left 29 and then 39 pins over
   * - G2
     - as G, and a round repairs only what it found short
     - routed rounds
     - 227 hold buffers, every net routed again: 34 and 39 pins over, hold still −0.025 ns
   * - G3
     - as G2, each synchronizer's second stage on its first stage's clock leaf, and a round that
       repairs only setup or hold routes only its changes again
     - routed rounds
     - no pin over the slew or load limit after the first detailed route, setup +1.072 ns, hold
       +0.085 ns: no repair round was needed

The widened channel is the fix at the cause. The hold miss of G was the hop between the two stages
of u_regs.u_run_request_sync at the fast corner: the first stage's output net is held unbuffered, so
hold repair could not mend it, and the stages stood on two leaves 0.23 ns apart. The clock tree stage
now hangs each second stage on its first stage's leaf (four moved). A repair round that routes every
net again draws new detours even after small changes, so the flow does that only in a round that
repairs slew or load misses.

Kept
----

The flow of G3, at the default 8 threads, is the judged layout. Its figures, from the whole
sign-off (runs/signoff-07.rst), against the layout of runs/signoff-06.rst:

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/signoff-06.rst
     - runs/signoff-07.rst
   * - Pins over the slew limit at ss_100C_1v60
     - 12 (worst 1.65 ns)
     - none (worst 0.481 ns)
   * - Pins over their load limit
     - 1 (346.5 fF against 330.5 fF)
     - none (least slack 16.5 fF)
   * - Setup WNS at ss_100C_1v60 (func)
     - +0.344 ns
     - +1.073 ns
   * - Hold WNS at ff_n40C_1v95
     - +0.096 ns
     - +0.083 ns
   * - Clock skew on clk at ss, own check
     - 0.735 ns (router's engine)
     - 0.578 ns
   * - Clock insertion on clk at ss, own check
     - 3.327 ns
     - 3.265 ns
   * - Cells changed by the ECO
     - 66
     - 0: the finished layout passed the timing and electrical checks on the sign-off's parasitics
       (build/signoff/eco-input), so the ECO found nothing to repair
   * - Cell area (sign-off's count)
     - 560,146 µm²
     - 549,877 µm²

Flow against the sign-off on this layout, with the flow's extraction by OpenROAD: setup at
ss_100C_1v60 +1.072 ns in the flow (build/layout/reports/final_timing.rpt) against +1.073 ns at the
sign-off, hold at ff_n40C_1v95 +0.085 ns against +0.083 ns, and no pin over the slew or load limit
in either (worst slew 0.433 ns by the flow's own report of the finished stage, whose worst pin
differs from the sign-off's 0.481 ns because the flow reads the scan_en tree with its case analysis
in place). The whole sign-off of the layout passed (runs/signoff-07.rst).

Closure by class on the judged layout. In the whole sign-off of runs/signoff-07.rst no func endpoint
stands within 0.1 ns of zero setup slack at ss_100C_1v60, so every class of runs/closure-01.rst is
empty. The five least slacks on clk in the sign-off's setup report are +1.073 ns
(lane 0's ratio_sum_q to u_ratio.exponent_sum[9], the ratio's exponent), then +1.122 ns (lane 1's
reciprocal, divide_weights_q[0] to remainder_q[1][12]), +1.152 ns and +1.172 ns in the butterfly and
+1.225 ns in the capture's power sum; cfg_clk's least is +8.316 ns at the register port's read data.
