closure-01: near-critical endpoints by class, before and after spares and correlated wire values
==================================================================================================

The func endpoints within 0.1 ns of zero setup slack at ss_100C_1v60 were taken from the
sign-off's timing reports (timing/func/ss_100C_1v60/sta.tsv and setup.rpt) of three finished
layouts before any ECO: the layout of runs/signoff-02.rst (platform wire values, no spares), the
layout of runs/signoff-03.rst (spare cells, wire values fitted to the sign-off, routed repair in
rounds on the sign-off's rules that routed only the changed nets again, runs/correlation-01.rst),
and the layout of runs/signoff-05.rst, whose rounds route every signal net again. After the ECO of
runs/signoff-02.rst only one endpoint stood within 0.1 ns (lane 0's u_scale.carry_in, +0.025 ns).

.. list-table::
   :header-rows: 1

   * - Class
     - runs/signoff-02.rst before its ECO: endpoints, worst
     - runs/signoff-03.rst (changed nets routed again): endpoints, worst
     - runs/signoff-05.rst (every net routed again): endpoints, worst
   * - SRAM read on the half cycle
     - 0
     - 0
     - 0
   * - Reciprocal
     - 0
     - 4, −0.519 ns (lane 1, u_denominator.sum_mantissa[4] to u_reciprocal.remainder_q[1][15])
     - 0
   * - Noise sum
     - 6, −0.091 ns (sigma_q[11] to u_noise.sum_row[6])
     - 0
     - 0
   * - Power conversion
     - 0
     - 0
     - 0
   * - Ports
     - 0
     - 0
     - 0
   * - Crossings between clk and cfg_clk
     - 0
     - 0
     - 0
   * - Others
     - 2, −0.024 ns (lane 0, u_scale.carry_in and u_square.carry_in)
     - 2, −0.390 ns (lane 1, term_sum_hold_mantissa[1] to u_ratio.carry_in), and +0.076 ns at the
       clock gate u_weighting_gate.u_gate_east_3/GATE
     - 0; the worst endpoint of all is lane 1's u_reciprocal.remainder_q[1][14] at +0.473 ns

Noise sum, before. sigma_q stood in the west half-spine under the gate u_gate_west_1 and u_noise
in the east one under u_gate_east_0. The path spent 2.9 ns from sigma_q's output through nine
repeaters across the centre column, then four ripple full adders (fa_1, 1.06 to 1.14 ns each) to
sum_row. The limit was the wire across the macro field. After the change the placement put u_noise
(mean x 803 µm) beside sigma_q (791 µm), and no noise-sum endpoint is within 0.1 ns.

Reciprocal, in runs/signoff-03.rst. The launching register u_denominator.sum_mantissa[4] of lane 1 stands at
(1,389, 881) µm in the east half-spine, where the rest of lane 1's denominator, scale, square,
term and weight units are, and the reciprocal's first stage at a mean x of 471 µm in the west
column's channels, with lane 1's ratio unit. Stage by stage at the sign-off: clock to Q 0.69 ns,
then 2.8 ns through a clkbuf_2, two inverters and four buf_6 repeaters, one of which drives
397 fF at 1.22 ns of slew (0.93 and 0.88 ns for it and the next), then the first stage's eight
full adders (fa_2 0.76 to 0.80 ns, fa_1 0.93 to 1.00 ns) and the candidate select. What limits it
is wire length across the centre column: the paths into sum_mantissa have 2.6 to 2.9 ns of slack,
and the reciprocal's logic alone fits the cycle. The ratio path of lane 1 is the same case from
term_sum_hold_mantissa (east) to u_ratio (west), with 3.5 ns of repeaters.

Cause. The two lanes do not fit in one half-spine each beside the other units. The east
half-spine holds both lanes' denominator, scale, square and weight units (with u_regs and the leak
decode nearby), at 0.64 of its 0.65 density ceiling, and one lane's reciprocal and ratio go to the
channels of a side column. In runs/signoff-02.rst lane 0 was split the same way (reciprocal, ratio
and term units west, the rest east) and its crossing paths stayed above zero, so the split itself
was there before; this layout's crossing nets came out of the routed repair rounds with long
detours.

Attempts, each run through the stage where it was judged:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Judged at
     - Result
   * - ECO on the sign-off's parasitics (flow/eco.tcl, default repair price)
     - flow's timing on the sign-off's parasitics after repair
     - −0.519 to −0.342 ns (TNS −1.629 to −0.455), 350 cells changed, 578 nets routed again, routed
       clean; the layout that the whole sign-off judged (runs/signoff-03.rst)
   * - ECO with setup repair allowed 20% of area per 1% of period and high effort
     - flow's timing after setup repair
     - −0.379 ns; its detailed route of 879 nets had not converged after 4 minutes (19 to 131
       violations) and was stopped
   * - Each lane moved into its own half-spine (lane 0 east, lane 1 west) between a first and the
       timing-driven global placement
     - global route
     - placed −1.101 ns; lane 1's denominator and scale stayed near the centre column, and 706
       nets had to cross the centre column between u_capture_ram1 and u_fft_bank0 over 444
       tracks: global route stopped with overflow
   * - Each lane's denominator moved beside its reciprocal between the two placements
     - global route
     - placed −0.295 ns, lane 1's denominator 270 µm from its reciprocal, east half-spine at
       0.662 against its 0.65 ceiling; 578 nets over 438 tracks across the same channel, global
       route stopped with overflow
   * - Placement density 0.66 in place of 0.58
     - global route
     - placed +0.135 ns, east half-spine at 0.655 against 0.65; 443 nets over 437 tracks across the
       same channel, global route stopped with overflow

   * - Registers that launch into each lane's reciprocal and ratio units (the denominator's sum,
       the weight and term sum holds, the estimate history and the selects, 135 a lane) moved to the
       middle of the unit they feed before legalization, since the paths into them have 1.7 to 11 ns
       to spare
     - global route
     - placed −1.180 ns; 878 nets over 436 tracks across the same channel, global route stopped
       with overflow

Every placement that keeps a lane together raises the traffic between the half-spines past what
the centre column's channel between u_capture_ram1 and u_fft_bank0 carries.

   * - Units that the first placement split across the centre column (the weighting's own logic,
       one lane's reciprocal and ratio, the leak decode, the output unit) gathered on the side that
       held most of each, between a first and the timing-driven placement
     - global route
     - 645 nets over 444 tracks across the same channel, global route stopped with overflow
   * - The weighting's own logic gathered in the east, beside the lanes
     - global route
     - 522 nets over 437 tracks, global route stopped with overflow

The same channel explains why the routed repair rounds and the ECO leave new misses. Their new
repeaters on crossing nets are legalized in that channel, and the router, short of tracks there,
takes their nets the long way round: in the finished layout net106221 joins two repeaters 130 µm
apart (load_slew112032 at (883, 919) µm and load_slew112033 at (1,013, 922) µm) with 2,089 µm of
wire, and net106204 joins two 150 µm apart with 2,377 µm. Those nets carry the worst slews. What is left open: a
floorplan with more room across the centre column (the outline is frozen), or an RTL change that
moves the reciprocal's comparisons ahead of the sum register, where 2.6 ns are free, which needs
the lane's schedule and the function checks reworked. Neither was made. The miss stands in
signoff/pending with its figure.

Routing every net again. A repair round that routes every signal net again from new global
routes, in place of the changed nets alone, keeps setup positive. On the layout of
runs/signoff-03.rst the flow read +0.698, +0.095 and +0.366 ns at the start of rounds 1 to 3
(against +0.698, −0.732 and −0.431 ns with changed nets alone), and the sign-off's timing check
+0.219 ns. The flow now does this (`routed_repair_reroute_all`), with the clock nets keeping their
wires, since routing them again too took the skew to 0.703 ns. On the layout of runs/signoff-05.rst
the flow read +1.060, +0.939 and +0.357 ns and the sign-off +0.473 ns, hold +0.096 ns. 31 pins stay
over the slew limit at the slow corner, on nets that cross the centre column near y = 920 µm and are
taken round it through the band or the channel below u_fft_bank0 (about 1.7 to 2.3 mm of wire,
0.9 mm of it on met4, for 0.24 to 0.35 mm between their pins). A fourth round, tried on a copy,
brought the slew misses from 45 to 36 and left 46 shorts that its detailed route could not clear,
so the flow keeps three.

Repeaters on the detour. A trial script found the detoured two-pin nets among the violators (11 of
18 nets) and put a repeater at each end of the wire's run through the band or the channel, then
routed the touched nets again: the worst slew fell from 2.0 to 1.13 ns, but 58 pins were then
over the limit, because the repeaters stood where the rows have room, not on the run, and the
multi-pin nets were left as they were. It was not kept.

ECO on the layout of runs/signoff-05.rst. On that layout the ECO (routing only its changed nets
again) changed 66 cells and routed 104 nets again, and the sign-off then read 12 pins over the slew
limit and one repeater over its load limit, with setup at +0.344 ns; the sign-off judges that
layout (runs/signoff-06.rst). A second ECO round on it, from the sign-off's parasitics of the first
round's layout, changed 25 cells and left 6 pins over the slew limit, but broke setup in u_capture's
power sum (−0.286 ns), and was not kept.

Clock skew. On the layout of runs/signoff-05.rst the project's clock check reads 0.735 ns of skew
at the slow corner, against 0.7 ns. Two tries on copies of its placement: evening the branches to
within 0.30 ns in place of 0.40 ns added 15 pad buffers but left the same spread (0.757 ns after
routing) and broke setup in the routed rounds (−8.371 ns); a 0.1 ns skew bound on the tree builder
left the branches as they were and its routed round stopped. Neither was kept, and the skew stands
in signoff/pending.
