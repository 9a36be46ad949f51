models-01: the hand-off timing models against flat timing
=========================================================

The hand-off views hold a Liberty timing model of mtse at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95. This run compares each model with flat timing of the routed netlist on the
sign-off's parasitics of the same corner, in the boundary context of constraints/func.sdc as it
stands: its port budgets, drivers, loads, derates and exceptions. The figures come from a frozen
copy of the hand-off views of the signed-off layout of signoff-02. Every arc that involves an SRAM
rests on the typical-only SRAM views, so those figures are estimates.

The check
---------

`make check-models` runs scripts/check_timing_model.tcl twice at each corner, each time in a
session of its own. The flat session loads the routed netlist, the corner's cell Liberty, the
run-time SRAM views and the SPEF, and reads the functional constraints as the sign-off does, with
propagated clocks, on-chip variation and the SPEF read again after the constraints. It stops if a
loaded net lacks parasitics. The model session links a one-instance wrapper of the model, written
from the netlist's ports, and reads the same constraints. For each input the check takes the worst
setup and hold slack per capture clock and edge, and for each output the worst slack of the latest
and earliest arrival per launch clock and edge. The model's slack less the flat slack is the
difference of the arcs, so a positive difference is optimistic. A model fails where it is
optimistic by more than 2% of the arc or 10 ps, whichever is larger, and the pessimistic ones
beyond that limit are listed.

Two corrections make the contexts equal, and the check stops if a port's arrival or required time
then differs by more than 1 ps between the two sessions.

- The port budgets count from the register nearest the mean clock arrival, which a model cannot
  name. The wrapper's input and output delays are moved by that register's arrival in the flat
  timing, early for -min and late for -max.
- scan_in, rst_n, cfg_rst_n and scan_out are bounded by set_max_delay with
  -ignore_clock_latency. The flat bound leaves out the whole insertion delay of the register, but
  the wrapper's bound leaves out only the clock's arrival at the model's pin, while the model's
  arcs keep the insertion behind it. That part of the insertion is added back to the flat slack.

The clock insertion that the model gives (network latency at its pin plus its minimum and maximum
clock tree path) is compared with the earliest and latest clock arrival at the registers that the
ports talk to. The model is optimistic where its earliest insertion is later, or its latest one
earlier, than those registers' arrivals.

The run was made with the frozen copy (FROZEN below) in place of build/handoff and build/views,
and with the stamps and reports in a scratch folder (SCRATCH)::

    make check-models MODEL_CHECK_NETLIST=FROZEN/handoff/mtse.v MODEL_CHECK_LEF=FROZEN/handoff/mtse.lef \
        MODEL_CHECK_SPEF_DIR=FROZEN/handoff MODEL_CHECK_LIB_DIR=FROZEN/handoff LAYOUT_VIEWS_DIR=FROZEN/views \
        STAMP_DIR=SCRATCH/stamps MODEL_CHECK_DIR=SCRATCH/checks/models

The three corners ran in turn on two threads in 2 min 53 s and, in a second run, 3 min 18 s. Each
flat session takes about a minute and each model session 2 s.

Port arcs
---------

Every one of the 326 port checks at each corner agrees within its limit. The worst differences by
class, in ns, are:

.. list-table:: ss_100C_1v60
   :header-rows: 1

   * - Class
     - Compared
     - Worst optimism
     - Worst pessimism
   * - Input setup
     - 78
     - +0.0039 (smp_i[7])
     - −0.0050 (smp_i[15])
   * - Input hold
     - 78
     - +0.0037 (smp_i[15])
     - −0.0043 (smp_i[7])
   * - Input bound (scan_in, rst_n, cfg_rst_n)
     - 12
     - +0.0034 (scan_in[4])
     - −0.0012 (rst_n, cfg_clk)
   * - Output latest
     - 75
     - none
     - −0.0095 (spec_bin[6])
   * - Output earliest
     - 75
     - +0.0034 (spec_value[30])
     - −0.0023 (cfg_rdata[22])
   * - Output bound (scan_out)
     - 8
     - none
     - −0.0102 (scan_out[5])

.. list-table:: tt_025C_1v80
   :header-rows: 1

   * - Class
     - Compared
     - Worst optimism
     - Worst pessimism
   * - Input setup
     - 78
     - +0.0015 (smp_i[0])
     - −0.0037 (smp_i[15])
   * - Input hold
     - 78
     - +0.0024 (smp_i[15])
     - −0.0018 (smp_i[0])
   * - Input bound
     - 12
     - +0.0015 (scan_in[0])
     - −0.0008 (rst_n, cfg_clk)
   * - Output latest
     - 75
     - none
     - −0.0041 (spec_bin[2])
   * - Output earliest
     - 75
     - +0.0016 (spec_bin[6])
     - −0.0010 (cfg_rdata[19])
   * - Output bound
     - 8
     - none
     - −0.0044 (scan_out[0])

.. list-table:: ff_n40C_1v95
   :header-rows: 1

   * - Class
     - Compared
     - Worst optimism
     - Worst pessimism
   * - Input setup
     - 78
     - +0.0012 (smp_i[0])
     - −0.0024 (smp_i[15])
   * - Input hold
     - 78
     - +0.0008 (smp_i[15])
     - −0.0013 (smp_i[11])
   * - Input bound
     - 12
     - +0.0011 (cfg_rst_n, clk)
     - none
   * - Output latest
     - 75
     - none
     - −0.0037 (spec_value[26])
   * - Output earliest
     - 75
     - +0.0014 (spec_bin[5])
     - −0.0006 (cfg_rdata[1])
   * - Output bound
     - 8
     - none
     - −0.0046 (scan_out[2])

The earliest clock-to-output delays, which the writer puts in timing groups of their own with an
sdf_cond, agree as well as the latest. test_mode and scan_en are held by case analysis and are
timed in neither session. Four ends in the flat timing are bounds without a clock check, which no
model can hold: the test-mode bypass muxes of the reset synchronizers behind rst_n and cfg_rst_n,
and two antenna diodes on scan_in[0] and scan_in[6]. Each has more than 10 ns of slack at ss.

Clock insertion
---------------

The check fails at every corner on the clock insertion, and on nothing else:

.. code-block:: text

    Clock    Edge   Registers  Flat    Model   Delta    Limit   Result
    clk      early  100        2.5561  2.6886  +0.1325  0.0511  OPTIMISTIC
    clk      late   100        3.4636  3.3888  +0.0748  0.0693  OPTIMISTIC
    cfg_clk  early  81         2.6224  2.7599  +0.1375  0.0524  OPTIMISTIC
    cfg_clk  late   81         2.9608  2.8227  +0.1381  0.0592  OPTIMISTIC
    model check ss_100C_1v60: FAIL, 326 port checks and 4 insertion limits compared, 4 failures

.. list-table:: Insertion optimism in ns (limit in brackets)
   :header-rows: 1

   * - Corner
     - clk early
     - clk late
     - cfg_clk early
     - cfg_clk late
   * - ss_100C_1v60
     - +0.133 (0.051)
     - +0.075 (0.069)
     - +0.138 (0.052)
     - +0.138 (0.059)
   * - tt_025C_1v80
     - +0.073 (0.029)
     - +0.017 (0.038), passes
     - +0.076 (0.029)
     - +0.077 (0.033)
   * - ff_n40C_1v95
     - +0.047 (0.019)
     - +0.003 (0.025), passes
     - +0.051 (0.020)
     - +0.052 (0.022)

The model's clock tree path delays are the earliest and latest insertion over all registers
without the constraints' 5% derates. A diagnostic session at ss, with the flat timing and the
derates set to 1, found the clk insertion over its 6,306 register clock pins between 2.6906 ns
(u_capture.port_sample[15]) and 3.3797 ns (u_fft.butterfly_pipe[2]), and the cfg_clk insertion
between 2.7604 and 2.8199 ns. The model gives 2.6886 and 3.3888 ns, and 2.7599 and 2.8227 ns,
within 10 ps of those. With the derates, the earliest register, which is a port register, arrives
at 2.5561 ns, 0.95 times its underated figure. Worked out from the tables above and not run,
scaling the minimum clock tree path tables by 0.95 and the maximum ones by 1.05 would cover every
port register at the three corners, with the late side then pessimistic. The port arcs include the
derates already and need no change.

The mean of the model's two insertion figures is 3.039 ns at ss, against 2.895 ns for the mean
arrival at the clk port registers, so a chip tree balanced to the model's mean leaves those
registers 0.14 ns early. The check shows these means and does not judge them.

Exceptions the models lose
--------------------------

The models are written from constraints/func.sdc alone, and the writer leaves out exceptions that
name -to or -through. The check lists every exception of func.sdc and shift.sdc with what the
model keeps of it. When you use the models at the chip's top, add the lines below, with u_mtse as
the block's instance and chip_clk and chip_cfg_clk as the chip's clocks at its clk and cfg_clk pins.

.. list-table::
   :header-rows: 1

   * - Exception
     - In the model
     - Lines for the chip's constraints
   * - func.sdc:19 and 21, set_case_analysis 0 on test_mode and scan_en
     - The arcs hold only with both pins at 0, and the pins have no arcs.
     - In the functional mode: ``set_case_analysis 0 [get_pins u_mtse/test_mode]`` and
       ``set_case_analysis 0 [get_pins u_mtse/scan_en]``
   * - func.sdc:74 and 85, set_max_delay 13.0 -ignore_clock_latency from scan_in, rst_n and
       cfg_rst_n
     - Changed. The bound becomes a setup arc against clk or cfg_clk that carries the block's
       insertion delay. A copy of the bound on the pins would be optimistic by that insertion,
       2.6 to 3.0 ns at ss.
     - ``set_max_delay 9.5 -ignore_clock_latency -to [get_pins {u_mtse/rst_n u_mtse/cfg_rst_n
       u_mtse/scan_in[*]}]``, which is 13.0 ns less the specification's insertion limit of 3.5 ns
   * - func.sdc:76 and 87, set_false_path -hold from scan_in, rst_n and cfg_rst_n
     - Kept. The pins have no hold arcs.
     - None
   * - func.sdc:78 and 80, set_max_delay and set_false_path -hold to scan_out
     - Lost. scan_out has clocked clock-to-output arcs, earliest and latest.
     - ``set_max_delay 13.0 -ignore_clock_latency -through [get_pins {u_mtse/scan_out[*]}]`` and
       ``set_false_path -hold -through [get_pins {u_mtse/scan_out[*]}]``. The arcs carry the
       insertion, so this bound is about 3 ns tighter than the block's own.
   * - func.sdc:92 to 98, set_max_delay and set_false_path -hold between clk and cfg_clk
     - Lost. No arc of the models crosses between the two clocks, so the bounds matter only for
       chip paths that cross at the block's pins, such as a reset from the other clock.
     - ``set_max_delay 13.0 -ignore_clock_latency -from [get_clocks chip_clk] -through
       [get_pins u_mtse/*] -to [get_clocks chip_cfg_clk]``, the same from chip_cfg_clk to chip_clk,
       and ``set_false_path -hold`` with the same -from, -through and -to in both directions
   * - shift.sdc:21 and 23, set_case_analysis 1 on test_mode and scan_en
     - Lost. The models cover the functional mode only.
     - Time the shift mode with the routed netlist and its SPEF, and add
       ``set_case_analysis 1 [get_pins u_mtse/test_mode]`` and
       ``set_case_analysis 1 [get_pins u_mtse/scan_en]`` in that mode

Fault demonstration
-------------------

tests/model_faults.sh (`make model-faults`) runs the check at ss on altered copies of the model,
after one run on the real model, with the same variables as above. It passed 7 of 7 cases in
1 min 24 s:

.. code-block:: text

    ok    real: no port arc of the real model fails
    ok    slow_output: the check failed as it should
    ok    low_setup: the check failed as it should
    ok    no_hold: the check failed as it should
    ok    missing: the check failed as it should
    ok    truncated: the check failed as it should
    ok    unparsed: the check failed as it should

The check's own lines on the first three were:

.. code-block:: text

    FAIL spec_value[5] output max clk rise: the model is optimistic by 0.9492 ns (limit 0.0981)
    FAIL smp_i[3] setup clk rise: the model is optimistic by 0.2012 ns (limit 0.0140)
    FAIL cfg_write hold cfg_clk rise: the model has no arc

The other cases are a missing model, a model cut off after 3,000 lines, and a copy of shift.sdc
with a set_clock_groups line that the check cannot place.

Not checked
-----------

The comparison exercises each table of the model at one point, the slews and loads of the drivers
and loads in func.sdc (buf_2 and clkbuf_8, 20 and 40 fF). Other points of the tables were not
compared, nor were the pin capacitances and limits on their own. The shift mode has no model and
was not compared. The minimum period and pulse width checks on the clock pins were not compared.
