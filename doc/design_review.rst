Telluride-MTSE design review
============================

The plan was reviewed against the requirements before design work began. Each finding is a case
that the review worked through and showed to fail. Rows R1 to R13 come from that review and rows
S1 to S4 from a second reading of the plan. Rows from T1 on come from changes after release 1.0. A row is closed when the test or run that covers it
passes in this repository, and open while it fails or has not run. A later change to the
architecture is reviewed the same way and adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 18 5

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - Unit-energy tapers peak near 0.08, so the rounded product of any sample of 5 LSB or less
       is zero. A 3-LSB DC input gives all-zero eigenspectra where bin 0 should read about
       2,267 LSB², and noise of 2 LSB rms reads 14.6 dB low.
     - Tapers are stored at eight times unit energy (peak about 0.7), and each FFT run's block
       exponent starts at −3.
     - testbench runs dc3, noise1, noise2 and noise4, bit for bit with the model, and the model
       against a double-precision estimate
     - closed
   * - R2
     - medium
     - An all-zero frame gives σ² = 0 and S_k = 0, so every weight is 0/0 and every bin comes
       out as Inf or NaN.
     - The output is +0 where the first estimate or Σd_k² is zero, and the reciprocal saturates
       for a zero input.
     - testbench runs zeros and dc3
     - closed
   * - R3
     - medium
     - The weighting of a frame runs until about 18,100 cycles after its last sample, but the
       next frame becomes ready at 15,360 cycles. With one σ² register, bins from about 248
       upward use the next frame's noise variance.
     - Two σ² registers, paired with the eigenspectrum buffers and latched when a frame's FFT
       section starts.
     - testbench runs step and drops
     - closed
   * - R4
     - medium
     - A taper write during a load gives port 0 of the taper memory two users, and one spectrum
       mixes two taper sets. λ_k can change under a running weighting.
     - LEAK and taper writes are accepted only while the engine is idle, and others are
       acknowledged, dropped and flagged. Clearing the enable lets started spectra finish. The
       clk domain works from a copy of the configuration taken when a run starts.
     - testbench run: configuration during a run
     - closed
   * - R5
     - high
     - A reset of one domain alone while a request or acknowledge is inside a synchronizer lets
       the other side complete it with cleared data: a stray write of taper word 0, or cfg_ack
       with zero data while the clk domain is in reset.
     - Crossing data registers and synchronizers have no reset of the other domain, so each
       reset reaches the other domain only as the handshake levels that it clears. A request
       that needs the clk domain is not acknowledged while that domain is in reset: the cfg_clk
       domain's own synchronizer of rst_n drives only the enable of the clock gate of the
       registers that answer a taper access.
     - testbench run: resets; unit testbench: cfg_clk reset while a taper write is inside the
       synchronizer
     - closed
   * - R6
     - medium
     - The limits' entry for the register port also matched cfg_clk and cfg_rst_n, which gave an
       asynchronous reset a clocked budget. The limits held no figure for the cell estimate or
       for clock latency and skew.
     - The entry names the register port's data and handshake ports only. The cell limit stays a
       ceiling of 76,000, twice the estimate, because synthesis settings alone move the count by
       half, and the count is reported against 38,000. Insertion delay and skew are measured by
       the project's clock script, because the requirement counts the SRAM clock pins.
     - signoff run --early in CI, and scripts/clock_report.tcl on every layout
     - closed
   * - R7
     - medium
     - A stored coefficient of 0x8000 (−1.0) in an antisymmetric taper mirrors to +1.0, which
       wraps to −1.0, and −32768 times −1.0 wraps in the 16-bit FFT input. Taper 3's floor rises
       from −53 dB to −38 dB.
     - The sign is applied to the full product, and the rounded product saturates to ±32767.
     - testbench run minus1
     - closed
   * - R8
     - medium
     - A sample in the first cycle after rst_n rises is still inside the two-stage release and
       is lost, so the first frame is samples 1 to 512 where the model expects 0 to 511.
     - A reset ends at the second rising edge of its clock after the port rises, and inputs
       before that edge are ignored, as the interface description states.
     - testbench run: resets, with the first sample and the first register access on that edge
       and one cycle before it
     - closed
   * - R9
     - high
     - Three-high macro columns need about 1,420 µm of core height with 60 µm channels and a
       50 µm band, but the 46% outline gives 1,427 µm at 0.45 mm² of cells and 1,378 µm at
       0.35 mm². Counting flops before the scan swap makes it worse.
     - Utilization is standard-cell area over the core less the macros, with flops at scan-flop
       area. Channels and band may shrink to 40 µm, every memory faces its data pins north, and
       the floorplan script checks the fit and stops when it fails.
     - the floorplan stage on every synthesis, and scripts/check_floorplan in CI
     - closed
   * - R10
     - high
     - An SRAM dout pin may drive 27.56 fF, about 120 µm of wire. A select between two memories,
       or a reader in the north band, puts 34 to 129 fF on it, so the electrical check fails and
       repair buffers the half-cycle read path.
     - Every dout bit is registered beside its pin and selects come after. The address, control
       and write-data registers also sit beside the pins. Load and butterfly latencies take one
       more stage.
     - the placement report of flow/place_report.tcl (dout net capacitance), and the electrical group
       of signoff run on every routed layout
     - closed
   * - R11
     - high (estimate)
     - A clkbuf_8 tree from a pin near the west end, across about 2.2 mm to the far lanes, with
       a clock gate and two fan-out levels, comes to 3.8 to 4.2 ns at the slow corner, over the
       3.5 ns limit.
     - The clk pin stands on the die's centre line, a scripted clkinv_8 trunk runs down both
       sides of the centre column, unit gates stand at branch points, and a trial tree is built
       on the first floorplan. The plan now estimates about 2.9 ns.
     - scripts/clock_report.tcl on the trial tree and every layout after it, and the
       approved-cell script for the tree's cells
     - closed
   * - R12
     - medium
     - Capture, taper multiply, output and the register port come to about 92,500 µm², as much
       as a 50 µm band over the columns can hold.
     - The band holds only port registers, pin buffers and the register port. Capture and taper
       multiply sit at the top of the half-spines, and each region has a density ceiling.
     - scripts/check_floorplan (region densities) after placement
     - closed
   * - R13
     - medium
     - The unit estimates summed to 35,500 cells at two lanes, not 38,000.
     - The estimate now includes the flow's buffers and clock tree (2,500 cells). The first
       synthesis replaces the estimates.
     - the synthesis cell count recorded in runs/
     - closed
   * - S1
     - high
     - The read-data register beside a macro captures dout at the rising edge after the
       falling-edge read, and the macro drives dout to X shortly after its own rising edge. If
       the register's clock arrives after the macro's, it captures X. Timing analysis does not
       see this, because the macro's Liberty launches dout from the falling edge, which gives
       the hold check half a cycle of margin.
     - Each read-data register's clock arrives no later than its macro's, with a margin of 5% of
       the macro's arrival at every corner. The macro's clock pin hangs one clock buffer below
       the leaf of its own read-data registers.
     - scripts/clock_report.tcl at every corner on every layout
     - closed
   * - S2
     - high
     - The λ_k registers had no format. For tapers of time-bandwidth 4, 1 − λ_k lies between
       about 3e-10 and 3e-5, so a 16-bit fraction rounds all four λ_k to one code. Every weight
       is then equal, and the adaptive estimate becomes a plain average.
     - LEAK0 to LEAK3 hold μ_k = 1 − λ_k as IEEE 754 single-precision values, and λ_k is
       derived from them when the clk domain takes the configuration.
     - testbench run strongtone, bit for bit with the model, and the model against a
       double-precision estimate
     - closed
   * - S3
     - medium
     - Setting CTRL.enable again before the engine is idle could be read as a rejected
       configuration write or as a change to the running engine, so the testbench and the RTL
       could disagree.
     - The write is always accepted. The new run starts only when the engine is idle, and it
       begins a new first frame.
     - testbench run: configuration during a run, with the enable cleared and set again in each
       phase
     - closed
   * - S4
     - medium
     - A scan chain that passes between a clk flop and a cfg_clk flop is timed in shift with only
       the hold uncertainty as margin, although the two trees differ by about 2 ns of insertion
       delay, so shift rests on hold repair across two unbalanced trees.
     - The flops of each clock domain are grouped within a chain, and a lock-up latch clocked by
       the launching domain stands at each change of domain.
     - scripts/check_floorplan (chain order and lock-up latches), and the shift mode of signoff
       run
     - closed
   * - T1
     - medium
     - The SRAMs' address, control and write-data registers are scan flops and the macros are
       clocked during a scan test, so in shift and capture every macro is selected at random:
       the macros read and write whatever the chains hold, which costs shift power and loses
       the tapers and every other memory's contents.
     - Each memory wrapper drives csb0, and csb1 where port 1 is used, as the OR of its select
       register and test_mode, so with test_mode at 1 no SRAM port is selected. Made in release
       1.1 as a metal-only change of the release 1.0 layout with spare cells.
     - testbench run test_mode_deselect (random scan, sample and register-port inputs in shift
       and capture with the engine busy, every select pin high at every clock edge and every
       memory unchanged, in the SRAM models), and `make deselect-sim` on the routed netlist
       (random chains in shift and capture, every used select pin high at every edge and change);
       both fail on release 1.0 (runs/tb-deselect-01.rst, runs/eco-01.rst)
     - closed

Release 2.0
-----------

Release 2.0 gates the SRAM port clocks to their accesses, to
lower the power of the sustained workload (Telluride-MTSE specification, Port clocks). Its plan was
reviewed once, by one reviewer who had only the requirements, the plan and the released project.
The review worked cases through the port gates in operation, at resets and mode changes, and
against the power, clock and timing budgets, and ran no flow or simulation. It found no fault in a
read, a write, back-to-back accesses or an access after a long idle gap through a gate, in a reset
asserted in either phase of an access, in scan shift, or in the 72 mW target. Rows P1 to P4 are
its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 18 5

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - P1
     - high
     - With the port gates' test enable on scan_en alone, every capture cycle of a scan test
       (scan_en at 0) closes the gates of idle memories. The testbench's test-mode run checks
       the select pins at both edges of every macro clock in every tester cycle, and
       u_capture_ram1 alone would miss about 1,100 of those edges, so test_mode_deselect fails on
       the RTL and on every netlist.
     - The port gates' test enable is test_mode, so every gate is open through the whole of test
       mode. The selects stay high there, so no macro reads or writes.
     - testbench run test_mode_deselect on the RTL and on the synthesized and final netlists, in
       the sign-off's bench and gatesim checks, and `make deselect-sim` on the routed netlist
     - closed
   * - P2
     - medium
     - With port 0 of an FFT bank gated, the testbench's butterfly monitor counts cycles in edges
       of that clock pin. The eight butterflies that open each pass before its first write-back
       are never settled (288 of 9,216 in a frame), and a butterfly written back 12 cycles after
       its read, with three idle port-0 cycles in between, counts as 9 and passes the 10-cycle
       limit.
     - Port 0 of both FFT banks stays ungated, at a cost of about 1 mW. Port 1, which the monitor
       does not count in, is gated.
     - the sign-off goal bench_butterfly_latency_cycles (at most 10), and the project's gating
       simulation, which checks that the FFT banks' port-0 clock pins rise in every cycle:
       `make gating-sim` on the RTL and `make gating-sim-final` on the routed netlist
     - closed
   * - P3
     - low
     - The plan said that read data survive a gated edge because the macro changes dout only
       after an edge that it acts on. The macro's model sets dout to X at every rising edge that
       it sees, selected or not.
     - Reason corrected: a gated edge leaves dout as it was, and an edge that the gate passes
       reaches the macro after the read-data register has captured dout.
     - the testbench's workload and case runs on the routed netlist, with the macro models, in
       the sign-off's gatesim check
     - closed
   * - P4
     - low
     - The plan gave the SRAM clock power of release 1.1.1 as 19.6 mW, but eleven ports clocked
       in every cycle draw 6 × 2.12 + 5 × 1.47 = 20.1 mW. With a gate of 0.08 to 0.11 ns in each
       gated macro's clock path, skew at the slow corner rises from 0.575 ns toward 0.675 ns of
       the 0.7 ns limit, a tighter margin than insertion delay's, which the plan did not name.
     - Figures corrected. Skew is named as the binding clock margin (Telluride-MTSE physical
       design, Clock tree).
     - the power breakdown of release 1.1.1 in runs/power-01.rst, and the clock script
       (`make clock-final`) at every corner on every release 2.0 layout
     - closed

The rows were closed when their tests and runs passed on the release 2.0 design and layout
(runs/release-2.0.rst): the sign-off's bench, gatesim and goals checks and the own checks
deselect-sim, gating-sim-final and clock-final on the routed layout, and `make gating-sim` on the
RTL in CI.

Release 3.0
-----------

Release 3.0 runs the block at 92.16 MHz, a 10.85 ns period at ss_100C_1v60, with every count in
cycles kept. Its plan was reviewed once, by one reviewer who had only the requirements, the plan,
the locked limits and the released project, and ran no flow or simulation. The review found the
FFT schedule with a 10-cycle drain, the half-cycle SRAM read path, the port arithmetic and the
power estimate sound. Its rows are numbered S1 to S5 within this section, apart from the rows S1
to S4 of the second reading above.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 18 5

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - S1
     - high
     - The flow held the floorplan's utilization to 46% within one point in a frozen outline, with
       about 7,500 µm² left below 47%, while the new pipeline stages need several hundred flops,
       and the half-spines already stood at 0.66 and 0.71 of their 0.72 target.
     - Area is the grade's budget, at most 48% at the floorplan. Each changed unit's growth is
       taken from a synthesis at 10.85 ns, stage boundaries move before registers are added, and a
       placement and global route trial backs the figure before the RTL freeze. The placement
       plan changes, never the outline.
     - runs/area-04.rst (419,865 µm², 46.87%, at the freeze), runs/speed-02.rst (half-spines
       0.702 and 0.710 after placement; the layout from that placement routed with no overflow and
       no router violation), and the floorplan check at 45% to 48% in CI
     - closed
   * - S2
     - high
     - Stages cut to about seven adder delays leave 0.1 ns for wire where the stage account needs
       about 1.3 ns, and the butterfly has no cycle beyond its tenth.
     - Stages are cut against six adder delays. The butterfly kept its 8 cycles, because no
       butterfly path failed at 10.85 ns.
     - runs/speed-01.rst and runs/speed-02.rst (placed worst slack −0.346 ns before repair at the
       freeze, within 5% of the period), and the goal bench_butterfly_latency_cycles (8, at most
       10)
     - closed
   * - S3
     - high
     - A stage registered into the hold loop lets more results reach the four-entry output FIFO
       after hold, and one is written into the full FIFO.
     - Each cycle added to the loop lowers the hold level by the results it can deliver, and the
       FIFO is deepened where needed. The grade added no stage to the loop, so the FIFO keeps four
       entries with room for one late result (`LATE_RESULTS`).
     - the testbench's runs with spec_ready held low and pulled at random on the RTL and, in the
       sign-off's gatesim check, on the synthesized and routed netlists of the RTL freeze
       (runs/closure-03.rst), and the RTL assertion that the FIFO is never written when full,
       which fires on a broken copy (tests/weighting_assertions.sh)
     - closed
   * - S4
     - medium
     - Release 2.0 caught 14 of 20 control-logic mutants, exactly the bar, the grade rewrites
       control logic, and a new survivor cannot be answered with a new bench run.
     - The new control logic carries RTL assertions on its invariants, and the mutant check runs on
       every landing. The sign-off draws its mutants from the RTL without its assertions, so an
       assertion kills no mutant; the score holds at 14 of 20 because the survivors are release
       2.0's seven (tests/mutants/README.rst).
     - the sign-off's mutant check in CI on every landing, with its survivors listed, and
       tests/capture_assertions.sh and tests/weighting_assertions.sh, which see each assertion fire
       on a broken copy
     - closed
   * - S5
     - medium
     - The plan let a bin's issue slots double and checked only two lanes; one lane would then miss
       the frame and the latency.
     - A bin keeps 20 issue slots, with a seventh bin position per lane. LANES stays 1 to 3.
     - tests/lanes_workload.sh: interval 15,351 cycles at every lane count, latency 23,109, 17,945
       and 16,260 cycles at one, two and three lanes (runs/lanes-02.rst)
     - closed
