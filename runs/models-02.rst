models-02: timing models of the layout of runs/signoff-03.rst against flat timing
===================================================================================

The Liberty models of runs/models-01.rst gave the clock pins' insertion without the constraints'
5% derates and were optimistic by up to 0.14 ns there. flow/views.tcl now scales each model's
min_clock_tree_path and max_clock_tree_path tables by the early and late derates of the
constraints it was written from (0.95 and 1.05). The views of the finished layout that
runs/signoff-03.rst judged were built with `make handoff` and checked with `make check-models`
(scripts/check_timing_model.tcl, each corner in a session of its own, about a minute each).

.. code-block:: text

    model check ss_100C_1v60: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check tt_025C_1v80: PASS, 326 port checks and 4 insertion limits compared, 0 failures
    model check ff_n40C_1v95: PASS, 326 port checks and 4 insertion limits compared, 0 failures

Worst difference of the model against flat timing, in ns (positive: the model is optimistic).

.. list-table::
   :header-rows: 1

   * - Class
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Input setup (78)
     - +0.0038 / −0.0059
     - +0.0014 / −0.0036
     - +0.0011 / −0.0028
   * - Input hold (78)
     - +0.0052 / −0.0041
     - +0.0032 / −0.0016
     - +0.0023 / −0.0013
   * - Input bounds (12)
     - +0.0028 / −0.0011
     - +0.0014 / −0.0008
     - +0.0009 / −0.0004
   * - Clock to output, latest (75)
     - none / −0.0081
     - none / −0.0043
     - +0.0001 / −0.0037
   * - Clock to output, earliest (75)
     - +0.0033 / −0.0027
     - +0.0019 / −0.0014
     - +0.0017 / −0.0013
   * - Output bounds (8)
     - none / −0.0098
     - none / −0.0032
     - none / −0.0036
   * - Clock insertion (4)
     - +0.0007 / −0.1653
     - +0.0001 / −0.1097
     - none / −0.0830

Every arc lies within 10 ps of flat timing, and the insertion now errs on the pessimistic side:
the late insertion of clk in the model is the derated longest tree path, while the port registers
on clk arrive up to 0.165 ns earlier at the slow corner. The models leave out the same exceptions
as before (the integration notes, Hand-off views, list the lines that the chip must add). SRAM
timing rests on typical-only views, so every figure that touches an SRAM is an estimate.
