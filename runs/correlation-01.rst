correlation-01: the flow's timing against the sign-off's on the same routed layout
==================================================================================

The flow's wire values for placement, the clock tree and global routing now come from the
sign-off's own extraction of a routed layout of this block (flow/wire_rc.tcl, derived in the
physical design, Wire parasitics), and its routed extraction uses the sign-off's rule file for
each corner with the sign-off's cut resistances and the matching extraction engine. Before, the
flow took the platform's stock values and rules, and read less RC than the sign-off: −0.050 ns of
setup where the sign-off read −0.091 ns on the layout of runs/signoff-02.rst, and +0.119 ns against
−0.763 ns on the first frozen layout (runs/signoff-01.rst).

Run. The committed flow at eight threads (`make final`, spares and wire values of this change),
then on the finished layout before the ECO: the flow's own final timing and reports (flow/finish.tcl,
`make build/layout/reports/clock_final.done`), and the sign-off's timing, electrical and clock checks
(`signoff run signoff/mtse.toml --only slack,electrical -D layout=final` and `--only clocks`, the
ECO's input run). Both read the same DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Flow
     - Sign-off
   * - Setup WNS, func
     - ss_100C_1v60
     - −0.431 ns
     - −0.519 ns
   * - Setup TNS, func
     - ss_100C_1v60
     - −1.217 ns
     - −1.619 ns (5 endpoints)
   * - Setup WNS, func
     - ff_n40C_1v95
     - +4.355 ns
     - +4.373 ns
   * - Setup WNS, func
     - tt_025C_1v80
     - not timed
     - +3.342 ns
   * - Hold WNS, func
     - ff_n40C_1v95
     - +0.083 ns
     - +0.095 ns
   * - Hold WNS, func
     - ss_100C_1v60
     - +0.330 ns
     - +0.325 ns
   * - Worst slew, func
     - ss_100C_1v60
     - 1.828 ns at load_slew112033/A, 27 pins over
     - 1.882 ns at antbuf112117/A (1.851 ns at load_slew112033/A), 28 pins over
   * - Worst slew, func
     - tt_025C_1v80 / ff_n40C_1v95
     - not timed
     - 1.291 ns, 26 pins over / 0.923 ns, 15 pins over
   * - Worst capacitance against its limit
     - ss_100C_1v60
     - none over, least slack 16.4 fF at an SRAM read-data pin
     - none over
   * - Clock insertion on clk
     - ss / tt / ff
     - 3.347 / 1.857 / 1.235 ns, latest sink
     - 3.061 / 1.683 / 1.114 ns, mean arrival at the registers
   * - Clock skew on clk
     - ss / tt / ff
     - 0.678 / 0.368 / 0.251 ns, registers and SRAM clock pins
     - 0.490 ns, the sign-off's clock_skew_ns (registers only)

The flow reads setup 0.09 ns more optimistic than the sign-off at the slow corner and hold
within 0.012 ns at the fast one, and finds the same pins over the slew limit within 3%. Before
this change the same comparison missed by 0.04 ns on the signed-off layout and by 0.88 ns on
the first frozen layout. The clock figures are defined differently: the flow's script takes the
latest sink, SRAM clock pins included, and the spread between sinks, while the sign-off takes the
mean arrival at the registers and leaves the SRAM pins out, so they are not compared one for one.

The flow's typical corner is timed only by the clock report; its repairs run at the slow and fast
corners.

Global routing. The global-route estimate reads setup more pessimistic than the extraction of the
detailed routes: −1.246 ns at the slow corner before the repair on global routes against +0.698 ns
once routed and extracted, after that repair had reached −0.323 ns by its own estimate. On a deep
path of the reciprocal with short nets, each stage read about 35 ps slower on the global routes
than on the placement estimate. The routed rounds then start from the extraction.

Layout passing before the ECO. The aim was a layout that passes the sign-off's timing and
electrical checks before the ECO. It was not reached: the layout above misses setup by 0.519 ns
and the slew limit on 28 pins. The routed repair ran in rounds on the flow's extraction
(setup +0.698, −0.732 and −0.431 ns and 128, 57 and 27 slew misses at the start of rounds 1 to 3,
with 551 and 226 cells changed in rounds 1 and 2), and each round's rerouted nets left new misses,
mostly new repeaters whose nets routed far longer than estimated. The cause of the setup miss is
in runs/closure-01.rst. The ECO on the sign-off's parasitics then changed 350 cells and routed
578 nets again.

On the layout of runs/signoff-05.rst. The repair rounds now route every signal net again, and the
layout reads a cell LEF in which the sdfstp cells' SET_B has no bare li1 port. The flow's finished
layout against the sign-off's whole run of the same DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Flow
     - Sign-off
   * - Setup WNS, func
     - ss_100C_1v60
     - +0.357 ns
     - +0.473 ns
   * - Setup WNS, func
     - ff_n40C_1v95 / tt_025C_1v80
     - +4.469 ns / not timed
     - +4.486 ns / +3.529 ns
   * - Hold WNS, func
     - ff_n40C_1v95
     - +0.101 ns
     - +0.096 ns
   * - Worst slew, func
     - ss_100C_1v60
     - 1.481 ns at load_slew68492/A, 31 pins over
     - 1.629 ns at load_slew68492/A, 31 pins over
   * - Capacitance against its limit
     - ss_100C_1v60
     - none over
     - none over
   * - Clock insertion on clk
     - ss / tt / ff
     - 3.327 / 1.836 / 1.222 ns, latest sink
     - 2.974 / 1.628 / 1.076 ns, mean arrival at the registers
   * - Clock skew on clk
     - ss / tt / ff
     - 0.735 / 0.402 / 0.273 ns, registers and SRAM clock pins
     - 0.464 ns, the sign-off's clock_skew_ns (registers only)

Here the flow reads setup 0.12 ns more pessimistic than the sign-off, hold within 5 ps, and the
same 31 pins over the slew limit, with the worst slew 0.15 ns lower. The ECO stage (`make eco`, on
the sign-off's parasitics of this finished layout) changed 66 cells and routed 104 nets again,
against 350 cells and 578 nets on the layout of runs/signoff-03.rst, and left 12 pins over the slew
limit (runs/signoff-06.rst).
