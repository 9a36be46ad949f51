Telluride-MTSE release notes
============================

Release 3.0 (in progress)
-------------------------

Release 3.0 runs the block at 92.16 MHz, a 10.85 ns clock at ss_100C_1v60, for a receiver whose
down-converter delivers 1.536 MS/s. No commit is declared as the release yet. The layout of the flow
of commit 8a81770, with the synchronized reset crossings, signs off at 10.85 ns with setup slack
+0.668 ns, hold slack +0.087 ns and power_mw 70.682, every own check passes, and signoff/pending is
empty (runs/crossing-01.rst).

What changed
~~~~~~~~~~~~

- Clock. clk takes 10.85 ns in the constraints and the limits, and the power goal is at most
  79 mW at that clock. Every count in cycles, cfg_clk, the scan clocks, the uncertainties and the
  port budgets in ns stay. The bounds on the crossings keep 13 ns, since a crossing's data are
  taken at least two receiving periods after its request.
- Weighting lanes. The reciprocal takes two division steps a stage and 7 cycles, each lane
  interleaves seven bin positions instead of six, the LEAK decode has an input register, and the
  adder forms its exponent differences by parallel prefix. A bin keeps 20 issue slots.
- Capture and squarers. The capture squares its samples from their bytes and adds the power in two
  halves, and the squarers use byte products, a prefix-network sum and a stage for the exponent.
  Both units shrank.
- Spectrum port. spec_ready drives only the load enable of the port registers, whose data have no
  reset any more; spec_bin and spec_value are defined whenever spec_valid is high.
- Transport stages. The eigenspectrum values are registered once more before they reach the four
  memories of both side columns, and the taper products take a fifth stage to the FFT banks.
- Latencies in cycles. A taper load takes one cycle more and an unload two more. The spectrum
  latency is 17,945 cycles at two lanes (17,913 in release 2.0), 23,109 at one lane and 16,260 at
  three, and the interval stays 15,351 cycles. The butterfly keeps 8 cycles from read to
  write-back.
- Area. The synthesized cells at scan-flop area are 421,025 µm², 47.00% of the core, against
  413,490 µm² in release 2.0 and the grade's ceiling of 48%; the grade's RTL freeze had 419,865 µm²
  before the reset crossings were synchronized (runs/area-04.rst).
- Flow. The side columns' channels are held to 15% in global placement, and the floorplan check
  takes utilization between 45% and 48%. Setup is repaired to a 0.5 ns margin after the clock
  tree, the memories' port gates are sdlclkp_4, and no clock branch is padded past 3.45 ns on the
  placement's estimates. The register port's clock gate is fed from the cfg_clk pad chain where its
  registers meet the domain's mean arrival, each synchronizer's two stages are placed together, and
  cells move from the top of a half-spine into the band before legalization until the half-spine
  stands a point under its 0.72 ceiling.
- Reset crossings. The synchronizers of the run request, the taper access and the status
  handshakes have no reset, so each reset reaches the other domain only as the handshake levels
  that it clears, and a cfg_clk reset can no longer drop or corrupt a taper write inside the
  crossing. The registers that answer a register-port access sit behind a clock gate of their
  own, whose enable holds back a taper-window acknowledge while the clk domain is in reset. At the
  ports: STATUS bit 4 now follows the clk-domain reset through a synchronizer (1 within 3 cfg_clk
  cycles after rst_n falls, 0 within 3 cfg_clk cycles after the clk-domain reset ends), DROPS reads 0
  within 3 cfg_clk cycles after rst_n falls, and cfg_rst_n alone leaves DROPS and STATUS.dropped
  as they are.
- Assertions. The RTL checks that the capture's and squarers' stages keep step with their data,
  that a bin's estimate returns in the cycle its position is issued again, that every load of a
  lane follows its read, and that the output FIFO is never written when full. The sign-off's
  mutants are drawn from the RTL without these assertions, so they kill no mutant.

The abstract, the pins and their order, the macro placement, the power grid and the clock trunk
are release 2.0's, so a chip built for the 76.8 MHz block can take release 3.0 in its place once
it is signed off. The chip then runs clk at 92.16 MHz and balances its clocks to the new mean
arrival.

Not signed off or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

That sign-off was run in this checkout, not from a source archive. The placement of the synchronized
netlist misses by 7.736 ns before repair in u_power.u_odd, which the repair after the clock tree
closes, so the 5% bar on the placed worst slack that the grade's RTL freeze met (−0.346 ns) does not
hold for this netlist. The clock insertion delay at ss_100C_1v60 is 3.457 ns against 3.5 ns. Power
(70.7 mW), IR drop, clock skew and the insertion delay are estimates on the
SRAMs' typical-only views. No hand-off views of the grade are released, and the integration notes
keep release 2.0's clock figures until the release.

Release 2.0
-----------

Release 2.0 of the block `mtse` lowers the power of the sustained workload. It is a new layout from
the whole flow, made from the release 1.1.1 RTL with the changes below, and not a metal-only change.
The function, the clocks, the outline, the pins and their order, the macro placement and every
target of release 1.1.1 stay as they were.

Release 2.0 is commit 7a72374. `make signoff` in an unpacked source archive of that commit gave
SIGNOFF PASS with the release bars (30 checks), with power_mw 64.088, setup slack +0.792 ns and
hold slack +0.093 ns, and every own check passed (runs/release-2.0.rst). Its eco.def has sha256
d024bf945fd7155b9bf87dbbffb16cf054e5fea68e89e07b0aa735b375ea164c.

Release 2.0 was first recorded at commit 5a16072, with the port gates alone (69.669 mW). The
register gates and the squarer inputs came after it, from the release's idle-switching work. If
you took commit 5a16072, take commit 7a72374 in its place: the abstract and the pin order are the
same, and the timing models and the mean clock arrival change (Telluride-MTSE integration notes,
Clocks). Commit 5a16072's own `make signoff` passes too, and it stays buildable from a source
archive (runs/release-2.0.rst).

What changed
~~~~~~~~~~~~

- Port clock gates. Each used SRAM port is clocked through its own latch-based clock gate in the
  memory wrapper, enabled by the port's registered select, so the macro sees only the clock edges
  at which it reads or writes. Port 0 of the two FFT banks stays ungated. The gates are open
  through the whole of test mode, where the selects stay high, so a scan test still neither reads
  nor writes any memory (Telluride-MTSE specification, Port clocks; Telluride-MTSE interface,
  Memory pins).
- Register gates. The registers of each gated port 0 in its wrapper (select, write enable, address,
  write data, mask and read data) are clocked through a register gate that opens at a request, the
  access after it and the read data's capture, and through the whole of test mode. The port gate
  takes its clock from it. The address, write-data and mask registers therefore load at the request
  and at the two edges after it, and the macro uses only what the request loaded. Those registers
  were clocked in every cycle and changed their outputs at 1 to 3% of the edges
  (runs/power-01.rst).
- Squarer inputs. The eigenspectrum unit holds its squarers' inputs at zero outside the unload.
  The unload data are the butterfly operands, so the squarers had followed every FFT pass.
- Function. What is seen at the block's ports is unchanged, and the testbench is release 1.1.1's.
- Power goal. The sign-off holds the power of the testbench's workload run on the routed netlist,
  at the typical corner and with the 4 mW allowance for each SRAM, to at most 72 mW (goal
  power_mw). Release 2.0 draws 64.1 mW and release 1.1.1 drew 84.0 mW on the same run
  (estimates, runs/power-03.rst).
- Abstract and pin order. The outline, the pins, their order and the met5 straps are release
  1.1.1's, so the chip can take release 2.0 in place of release 1.1.1 without moving the block or
  changing the wires to it.
- Timing models and views. The Liberty models, the SPEF, the netlist and the GDS are written again
  from the new layout. The clock latency arcs and the mean clock arrival that the chip balances to
  change with the new tree (Telluride-MTSE integration notes, Clocks).
- Clock tree. Each port gate stands where the clock buffer beside its macro clock pin stood, so the
  gated macros' clocks lag their read-data registers more. A copy of each register gate stands at
  each clock tap that its wrapper's registers go to, so a gated macro's clock passes two gates,
  and insertion delay at the slow corner is the binding clock margin (Telluride-MTSE physical
  design, Clock tree).

The power and the clock insertion delay and skew rest on the SRAMs' typical-only views and are
estimates, as in earlier releases. The design review's rows P1 to P4 name the test or run that
covers each finding of the release 2.0 review (Telluride-MTSE design review, Release 2.0).

Flow changes
~~~~~~~~~~~~

The release 1.1.1 flow did not route the release 2.0 netlist, nor the release 1.1.1 RTL itself,
whose layout had been the release 1.0 placement changed in metal (runs/route-04.rst). The side
columns' channels are held to 30% density during global placement, and the half-spines' target
rises to 0.72. Only the roots below the clock branches carry the double-spacing rule. After the
first detailed route, nets that went far round a crowded place are routed again within a length
bound, and the router's own repair of routed timing runs before the plain repair rounds, which
count slew and load misses as the sign-off does. The clock balancing counts each memory clock
pin behind its port gate, and the ECO stage evens out the routed tree's ends. The ECO stage also
buffers halfway along each wire whose far load its repairs leave over the slew limit
(runs/route-05.rst). None of these changes the function, the outline, the pins or the grid.

Not done
~~~~~~~~

- Finer gates inside the engine. The engine gate opens in 52.9% of the workload's cycles, and a
  register behind it changes in all but 43 of those cycles, but only 21.3% of its clocked edges
  change a register (`make gate-use`, runs/power-03.rst): the taper multiply's registers idle
  through the FFT passes and the butterfly's through the load. Gates of their own would need new
  branches of the clock tree, whose insertion delay at the slow corner is 0.030 ns under its
  limit.
- Gates for the FFT banks' registers. Each bank acts in 42.6% of the cycles on each port, so a
  gate would save about half of the banks' 0.6 mW of register power (estimate), and none was
  tried.
- A gate for u_regs and u_output. Their registers change at under 1% of their edges and draw
  2.1 mW with their logic (estimate), but they hold the register port's and the output's state on
  the free clock, and a gate for them was not tried.

Not signed off or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands open in signoff/pending. What the release 1.0 notes below say of the estimates and
of what the sign-off did not check holds for release 2.0, with these changes: seven mutants
survive the testbench, four proved equivalent, one argued by a written bound and two, which change
only SRAM power, killed by the watches of the workload simulation (tests/mutants/README.rst); the
control-logic mutants are caught at 70%, exactly the bar; the insertion delay at the slow corner,
3.470 of 3.5 ns, and the clock skew, 0.658 of 0.7 ns, leave thin margins, both estimates on the
SRAMs' typical-only views; and the clock slew at the typical corner reads 149.99 ps against the
150 ps limit. The placed worst slack before repair, −0.473 ns, now meets the aim of −0.65 ns, which
release 1.1.1 and the first layout of release 2.0 missed.

Release 1.1.1
-------------

Release 1.1.1 of the block `mtse` is commit a05ca78. It has no change of design or layout: its
layout equals release 1.1's byte for byte, and every figure of release 1.1 below stands. It
changes only how the repository holds release 1.1, so that the repository builds both releases
from its own files, with no history:

- rtl/, tb/ (the SRAM models included), constraints/, design.json and the flow's scripts are back
  at release 1.0's content, and make rebuilds the release 1.0 layout from them. `make
  check-release-1.0` compares it with the released DEF (byte for byte) and GDS (with its write
  dates set to the released file's).
- Release 1.1's change is ECO 01, eco/01_test_mode_deselect: a patch of the RTL (the memory
  wrappers and the top), a patch of the testbench, the SRAM models and the unit testbenches, and
  a README. `make eco-tree` applies them to a copy under build/ and stops on any hunk that does
  not apply exactly. The metal-only change (flow/metal_eco.tcl) runs on the rebuilt release 1.0
  layout.
- signoff/mtse.toml judges the release 1.0 layout again, and the new signoff/mtse_eco1.toml judges
  the ECO with the same limits, the `[frozen]` table of release 1.1 and the goals cells_added,
  cells_removed, cells_resized and cells_moved at most 0. runs/signoff.csv holds the figures of
  both. `make signoff` runs both with the release bars.
- `make eco-eqcheck` proves the ECO's routed netlist equal to the patched RTL with scan_en at 0 and
  test_mode free, which covers the 535 compare points that the sign-off's rtl check leaves to
  random cycles.
- CI runs the function checks of both configurations, with coverage and mutants on the ECO's.

`make signoff` in an unpacked `git archive` of commit a05ca78, with an empty HOME and only PATH
and PDK_ROOT set, passed both configurations and every own check in 74 minutes
(runs/release-1.1.1.rst). The sums of that run's layouts:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - build/layout/eco.def (release 1.0)
     - 4625c2bad89900c62afdf0604a65e21386b9622b02ca622e118fb54463876dc3
   * - build/layout/eco.gds (release 1.0, write dates set to the released file's)
     - bae8db010d0856f78c151b63e82bd27a76154633a9fac99bf6ec382148bc91f6
   * - build/layout/metal_eco.def (releases 1.1 and 1.1.1)
     - 49878dbc52ac60bdeffa82fba1cdf539cbbb2089b7178d6bd0b78addc0a56094

What the release 1.1 and 1.0 notes below say of the estimates, of what the sign-off did not check
and of the weaknesses holds for release 1.1.1 unchanged. In particular the worst slew of the block
is still the new select wire of u_capture_ram1, 0.4958 ns against the 0.5 ns limit.

Release 1.1
-----------

Release 1.1 of the block `mtse` is commit 6b27e9f. `make signoff` from a clean clone of that
commit (80 minutes) rebuilt the release 1.0 layout from the repository's history, checked it against its
recorded sums, made the metal-only change, wrote the hand-off views, ran the whole sign-off with the
release bars and every own check, and passed (runs/release-1.1.rst). Every figure below comes from
that run unless its row names another.

What changed
~~~~~~~~~~~~

- With test_mode at 1, no port of any SRAM is selected, in shift and in capture, whatever the scan
  chains hold. A scan test neither reads nor writes any memory, so every memory keeps its contents
  and the taper memory need not be written again after it. With test_mode at 0 nothing changes,
  cycle for cycle (doc/specification.rst, Test; doc/interface.rst).
- The RTL: each memory wrapper drives csb0, and csb1 where port 1 is used, as the OR of its select
  register and test_mode. The testbench has a run for it, test_mode_deselect, and the drops run
  leaves test mode before its last frame, since it wrote the taper memory in test mode.
- The layout: a metal-only change of the release 1.0 layout with 36 of its 588 spare cells. No cell
  is added, removed, resized or moved, and only the 75 nets that the change touches are routed
  again (runs/eco-01.rst). The pins, the straps, the pin order and the abstract's pins, outline and
  obstructions equal release 1.0's; only the antenna figures of the test_mode pin differ.
- Every hand-off view is written again from the new layout: GDS, netlist, SPEF, Liberty models,
  LEF and pin order.
- `make release-1.0` rebuilds the release 1.0 layout, which stays buildable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, frozen included
   * - Setup slack, ss_100C_1v60, func
     - not negative
     - +1.073 ns
     - +1.073 ns
   * - Hold slack, ff_n40C_1v95, func
     - not negative
     - +0.083 ns
     - +0.083 ns
   * - Worst slew, ss_100C_1v60
     - 0.5 ns
     - 0.481 ns
     - 0.496 ns, on the new select wire of u_capture_ram1
   * - Frozen: cells added, removed, resized, moved; nets routed again
     - none given
     - not applicable
     - 0, 0, 0, 0; 75
   * - Clock insertion / skew on clk at ss_100C_1v60 (estimates)
     - 3.5 / 0.7 ns
     - 3.265 / 0.578 ns
     - 3.265 / 0.575 ns
   * - Standard-cell area (sign-off's count)
     - none given
     - 549,877 µm² in 56,069 cells
     - 549,877 µm² in 56,069 cells
   * - Wire
     - none given
     - 2,293.1 mm
     - 2,300.0 mm
   * - Power on the bench workload (estimate)
     - none given
     - 84.0 mW
     - 84.0 mW
   * - Line and branch coverage; mutants caught
     - 90%; 85% and 70%
     - 99.4% and 99.2%; 96.7% and 80%
     - 99.5% and 99.4%; 96.7% and 80%

What the release 1.0 notes below say of the estimates and of what the sign-off did not check holds
for release 1.1 too. In addition, the worst slew of the block now leaves 4 ps to its limit, and the
RTL testbench reaches the wrapper registers only through the design's own paths, so random writes
into the taper memory in test mode are checked on the routed netlist alone (`make deselect-sim`).

Release 1.0
-----------

Release 1.0 of the block `mtse` is commit 4ac85e3. `make signoff` from a clean clone of that
commit rebuilt the block from RTL to GDS and the hand-off views, ran the whole sign-off with the
release bars and every own check, and passed (runs/release-1.0.rst). Every figure below comes from
that run unless its row names another.

Delivered
~~~~~~~~~

- RTL (rtl/), constraints (constraints/func.sdc, constraints/shift.sdc), the sign-off configuration
  (signoff/) and the flow that builds the layout (flow/, scripts/, tools/).
- The hand-off views, built by `make signoff` (or `make handoff`) into build/handoff/ and never
  committed: GDS, LEF abstract, Liberty timing models at ss_100C_1v60, tt_025C_1v80 and
  ff_n40C_1v95 with the constraints each was written from, the routed netlist, SPEF at each
  corner, the functional and shift constraints, the pin order (mtse_pins.csv) and the
  approved-cell list with the script that derives it.
- Documents: the specification, the interface description, the physical design, the design review
  and the integration notes (doc/), and the run records (runs/).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars, 30 checks
   * - Setup slack, ss_100C_1v60, func
     - not negative
     - +1.073 ns
   * - Hold slack, ff_n40C_1v95, func
     - not negative
     - +0.083 ns
   * - Spectrum interval / latency
     - 15,360 / 30,720 cycles
     - 15,351 / 17,913 cycles
   * - Butterfly read to write-back
     - 10 cycles
     - 8 cycles
   * - Clock insertion / skew on clk at ss_100C_1v60 (estimates)
     - 3.5 / 0.7 ns
     - 3.265 / 0.578 ns (`make clock-final`)
   * - Die area
     - 3,276,836 µm²
     - 3,276,835 µm²
   * - Standard-cell area (sign-off's count)
     - none given
     - 549,877 µm² in 56,069 cells (runs/area-03.rst for the breakdown)
   * - Hold buffers
     - under 8% of cell area
     - 0.75% (864 buffers, 4,073.9 µm²)
   * - Static IR drop (estimate)
     - 1% of the 3%
     - 0.1875%, 3.4 mV
   * - Power on the bench workload (estimate)
     - none given
     - 84.0 mW, 56.3 mW of it in the SRAMs
   * - Line and branch coverage; mutants caught
     - 90%; 85% and 70%
     - 99.4% and 99.2%; 96.7% and 80%

Estimates
~~~~~~~~~

The SRAM macros have typical Liberty views only. Every path that touches an SRAM at the slow and
fast corners, the half-cycle read path, the clock insertion delay and skew (which count the SRAM
clock pins), the block's power and the static IR drop rest on them and are estimates, in the
block's timing and in its Liberty models.

Not signed off or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands open in signoff/pending. The sign-off did not check metal density (no fill is in the
GDS), crosstalk, electromigration or dynamic drop; its rtl check compares with scan_en and
test_mode at 0 and rests some compare points on random cycles; the SRAM macros are black boxes in
DRC and LVS; no scan test patterns exist, so fault coverage is unknown; and five mutants survive the
testbench, four proved equivalent and one argued by a written bound. doc/integration.rst, What the
sign-off did not check, gives each with its figure.

Rebuild
~~~~~~~

From a clean clone, with the installed tools that tools/README.rst lists and the kit in
``$PDK_ROOT``::

    make signoff

builds everything into build/ and fails if the sign-off or any own check fails. `bash .ci/run`
installs what CI needs and runs `make ci`.
