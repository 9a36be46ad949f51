Telluride-MTSE release 1.0
==========================

Release 1.0 of the block `mtse` is commit 4ac85e3. `make signoff` from a clean clone of that
commit rebuilt the block from RTL to GDS and the hand-off views, ran the whole sign-off with the
release bars and every own check, and passed (runs/release-1.0.rst). Every figure below comes from
that run unless its row names another.

Delivered
---------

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
-------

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
     - +0.083 nsBUF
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
---------

The SRAM macros have typical Liberty views only. Every path that touches an SRAM at the slow and
fast corners, the half-cycle read path, the clock insertion delay and skew (which count the SRAM
clock pins), the block's power and the static IR drop rest on them and are estimates, in the
block's timing and in its Liberty models.

Not signed off or not checked
-----------------------------

Nothing stands open in signoff/pending. The sign-off did not check metal density (no fill is in the
GDS), crosstalk, electromigration or dynamic drop; its rtl check compares with scan_en and
test_mode at 0 and rests some compare points on random cycles; the SRAM macros are black boxes in
DRC and LVS; no scan test patterns exist, so fault coverage is unknown; and five mutants survive the
testbench, four proved equivalent and one argued by a written bound. doc/integration.rst, What the
sign-off did not check, gives each with its figure.

Rebuild
-------

From a clean clone, with the installed tools that tools/README.rst lists and the kit in
``$PDK_ROOT``::

    make signoff

builds everything into build/ and fails if the sign-off or any own check fails. `bash .ci/run`
installs what CI needs and runs `make ci`.
