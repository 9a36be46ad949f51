ECO 01: SRAM selects held high in test mode
============================================

In release 1.0 every SRAM select (csb0, and csb1 where a read port is used) comes straight from a
wrapper register. Those registers are scan flops, so in test mode the shift and capture clocks
load them with scan data, and the macros are selected, read and written at random. A chip's scan
test then changes the memories' contents and draws SRAM current that no test pattern accounts for.
This ECO holds every select high while test_mode is 1. It is release 1.1 of the block, and it is
made in metal alone on the release 1.0 layout.

What it changes
---------------

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - rtl.patch
     - rtl/mtse_sram256.sv, rtl/mtse_sram512.sv, rtl/mtse.sv
     - The memory wrappers get a test_mode input, and drive csb0 and csb1 as the select register
       ORed with test_mode. The top connects test_mode to all nine wrappers.
   * - tb.patch
     - tb/mtse_tb.sv, tb/macros/\*.v, tests/unit/\*_tb.sv, tests/bench/bench.json, design.json
     - The SRAM models watch both selects and their words while the testbench sets a flag. The
       top-level testbench gets the run test_mode_deselect (+seed=12), and its drops run ends test
       mode before its last frame. The unit testbenches tie the wrappers' test_mode low.

In functional mode (test_mode at 0) the design is unchanged. The patches are unified diffs against
this checkout's files, applied with `patch -p1`.

How make uses it
----------------

`make eco-tree` copies the checkout, without build/ and runs/, to
build/eco/01_test_mode_deselect/tree and applies the patches there in name order. Any hunk that
fails, or that applies only with an offset or fuzz, stops the build. It also writes
build/eco/01_test_mode_deselect/design.json, the patched design description with its paths
pointing into the copy. `make eco-synth` synthesizes the patched RTL with the release 1.0
synthesis script, and that netlist is the ECO's files.synth.

`make metal-eco` runs flow/metal_eco.tcl and flow/metal_eco_finish.tcl on build/layout/eco.odb,
the release 1.0 layout that make rebuilds from this checkout, once `make check-release-1.0` has found
it equal to the released DEF and GDS. The stage rewires spare cells that release 1.0 placed, and
routes only the nets that it touches (doc/physical.rst, Metal-only change of release 1.1). It
writes build/layout/metal_eco.def, .gds and .v.

signoff/mtse_eco1.toml judges the result with the same limits as signoff/mtse.toml, a `[frozen]`
table against the release 1.0 layout, and goals of no cell added, removed, resized or moved.
`make eco-eqcheck` proves the ECO's netlist equal to the patched RTL with scan_en at 0 and
test_mode free.
