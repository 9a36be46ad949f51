tb-deselect-01: the testbench run test_mode_deselect on the RTL of releases 1.1 and 1.0
========================================================================================

Release 1.1 holds every SRAM select pin high while test_mode is 1, so that a scan test keeps every
memory's contents. The top-level testbench now has a run for it, test_mode_deselect. The taper
memory is written through the register port, and a run is started and fed until frame 1 is in the
engine, so that the capture memories, the FFT banks and the eigenspectrum memories hold data and
are in use. The bench then stops both functional clocks, raises test_mode and scan_en, and drives
clk and cfg_clk from one 40 ns tester clock for 14,000 cycles, in shifts of 20 to 120 cycles and
captures of one or two, with scan_en changed only while the clocks are stopped. In every tester
cycle scan_in, the sample port and the register port take random values.

The RTL has no scan chains, and the testbench reaches nothing inside the design, so the random
values reach the wrapper registers that feed the macro pins through the design's own paths. With
frame 1 in the engine those paths select every one of the nine macros, and both port 1 selects,
during the window (see the run on release 1.0 below). Each SRAM model checks csb0 and csb1 at every
edge of its clock while the bench's watch is on, notes its words when the watch begins and compares
them when it ends. After the window the bench resets both domains in test mode, lowers test_mode
with the resets held and releases them on the functional clocks at their minimum length. It then
checks the registers at their reset values, reads all 512 taper words back through the register
port and runs one frame of the short case, whose spectrum must be exact.

The commands:

.. code-block:: text

    bash tests/bench/run.sh "+test=test_mode_deselect +seed=12"
    bash tests/bench/run.sh
    BENCH_RTL=DIR BENCH_BUILD=DIR/bench bash tests/bench/run.sh "+test=test_mode_deselect +seed=12"

The last one takes rtl/mtse.sv, rtl/mtse_sram256.sv and rtl/mtse_sram512.sv from DIR, where they
were written by `git show 4ac85e3:PATH`. tests/check_own_faults.sh does the same as its case
deselect_release_1_0 and expects the select check to fail.

Release 1.1 RTL
---------------

On the RTL of commit acb8c43 the run passes:

.. code-block:: text

    case short: 512 taper words and 4 LEAK values written
    test_mode_deselect: bins 0 to 275 of frame 0 exact, frame 1 in the engine, scan test from clk cycle 56073
    test_mode_deselect: 14094 clk cycles in 201 shifts and 201 captures, 507384 select checks, 9 memories compared
    test_mode_deselect: no SRAM port selected and every memory kept in test mode
    test_mode_deselect: registers at reset and 512 taper words read back after the scan test
    case short: 0 taper words and 4 LEAK values written
    test_mode_deselect: one spectrum exact after the scan test
    BENCH PASS

Seeds 1 to 8, and seed 13 with a random start (+verilator+rand+reset+2), passed as well. The whole
list of twelve runs passed (run.sh: 0 failed, 6.3 s of processor time for all runs).

Before this change the run drops failed on the same RTL:

.. code-block:: text

    FAIL     0.0 s  test=drops,seed=5: BENCH FAIL: taper word read back: address 0x200 reads 0x045dc898,
    expected 0x000b0001 under mask 0xffffffff (test drops, clk cycle 104762, cfg_clk cycle 68199)

Its last step wrote the taper memory and ran one frame while test_mode was still 1, which release
1.1 no longer allows. That step now follows the return to functional mode, and the run passes.

Release 1.0 RTL
---------------

With the wrappers and top of commit 4ac85e3 the run fails on the select check. Every macro is
selected during the window, and five memories changed:

.. code-block:: text

    mtse_tb.dut.u_taper_ram.u_macro: csb0 is 0 in test mode at 730125 ns
    mtse_tb.dut.u_capture_ram0.u_macro: csb0 is 0 in test mode at 730125 ns
    mtse_tb.dut.u_fft_bank0.u_macro: csb0 is 0 in test mode at 730125 ns
    mtse_tb.dut.u_eigen_ram0.u_macro: csb0 is 0 in test mode at 730145 ns
    mtse_tb.dut.u_fft_bank1.u_macro: csb0 is 0 in test mode at 730145 ns
    mtse_tb.dut.u_eigen_ram1.u_macro: csb0 is 0 in test mode at 730225 ns
    mtse_tb.dut.u_capture_ram1.u_macro: csb0 is 0 in test mode at 734905 ns
    mtse_tb.dut.u_fft_bank0.u_macro: csb1 is 0 in test mode at 747345 ns
    mtse_tb.dut.u_fft_bank1.u_macro: csb1 is 0 in test mode at 747345 ns
    mtse_tb.dut.u_eigen_ram2.u_macro: csb0 is 0 in test mode at 848345 ns
    mtse_tb.dut.u_eigen_ram3.u_macro: csb0 is 0 in test mode at 848345 ns
    mtse_tb.dut.u_fft_bank0.u_macro: 256 of 256 words changed in test mode, first word 0 from 0x00000000 to 0xfdf80039
    mtse_tb.dut.u_fft_bank1.u_macro: 256 of 256 words changed in test mode, first word 0 from 0x0007ffa1 to 0x01ca07dd
    mtse_tb.dut.u_capture_ram0.u_macro: 77 of 512 words changed in test mode, first word 3 from 0xfffcfffc to 0x7d04a6d0
    mtse_tb.dut.u_eigen_ram2.u_macro: 512 of 512 words changed in test mode, first word 0 from 0x00000000 to 0xabe0aaeb
    mtse_tb.dut.u_eigen_ram3.u_macro: 512 of 512 words changed in test mode, first word 0 from 0x00000000 to 0xb00ab01d
    BENCH FAIL: SRAM ports selected in test mode at 100232 of 507384 select checks (test test_mode_deselect, clk cycle 70168, cfg_clk cycle 50598)

Function checks
---------------

`signoff run signoff/mtse.toml --only lock,design,bench,coverage,mutants --out build/signoff/fn -j 4`
on commit 71b6cc2 passed every check it ran (SIGNOFF PARTIAL, 5 passed), the bench with 16 of 16
items. The figures before are those of runs/signoff-07.rst, on the RTL of release 1.0 with eleven
runs. The mutants are drawn from the RTL's text, so the change of the wrappers can move the draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - runs/signoff-07.rst
     - This run
   * - Lines covered
     - 90%
     - 99.4%
     - 99.53% (1,478 of 1,485)
   * - Branches covered
     - 90%
     - 99.2%
     - 99.37% (633 of 637)
   * - Mutants caught, all
     - 85%
     - 96.7%
     - 96.7% (29 of 30)
   * - Mutants caught, control
     - 70%
     - 80%
     - 80% (16 of 20)

The five survivors are an overflow condition in u_power.u_even, the FFT's idle test at its start,
setup_active and the reset of slot in the weighting, and engine_tail in the sequencer's clock
enable. None of them is in a memory wrapper.

Not checked
-----------

On the RTL the taper memory is only read during the window of release 1.0, because the engine
rejects taper writes while a run is active. Random writes into it, as real chain contents would
give, are left to the gate-level runs, which this record did not run. The final netlist of the
release 1.0 layout will fail this run until the layout change carries the OR of test_mode into
every select pin. tests/check_own_faults.sh ran without a layout and gave 7 passed, 0 failed, with
deselect_release_1_0 among them and the checks of the final layout skipped. Of the unit benches
only fft_tb ran again, inside that script's butterfly case.
