models-02: timing models of the layout of runs/signoff-06.rst against flat timing
===================================================================================

The Liberty models of runs/models-01.rst gave the clock pins' insertion without the constraints'
5% derates and were optimistic by up to 0.14 ns there. flow/views.tcl now scales each model's
min_clock_tree_path and max_clock_tree_path tables by the early and late derates of the
constraints it was written from (0.95 and 1.05). The views of the finished layout that
runs/signoff-06.rst judged (the ECO's) were built with `make handoff` and checked with `make check-models`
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
     - +0.0033 / none
     - +0.0017 / none
     - +0.0011 / −0.0005
   * - Input hold (78)
     - none / −0.0037
     - none / −0.0019
     - none / −0.0012
   * - Input bounds (12)
     - +0.0036 / none
     - +0.0017 / none
     - +0.0010 / none
   * - Clock to output, latest (75)
     - none / −0.0099
     - none / −0.0043
     - none / −0.0044
   * - Clock to output, earliest (75)
     - +0.0035 / −0.0012
     - +0.0021 / none
     - +0.0010 / −0.0005
   * - Output bounds (8)
     - none / −0.0111
     - none / −0.0037
     - none / −0.0049
   * - Clock insertion (4)
     - +0.0040 / −0.2464
     - +0.0017 / −0.1351
     - +0.0009 / −0.0897

Every arc lies within 10 ps of flat timing but one output bound, which is 11 ps pessimistic, and
the insertion now errs on the pessimistic side: the late insertion of clk in the model is the
derated longest tree path, while the port registers on clk arrive up to 0.246 ns earlier at the
slow corner. The same check of the views of runs/signoff-03.rst and of runs/signoff-05.rst, before
the ECO, also passed at every corner, the latter within 0.2 ps of the figures above. The models leave out the same exceptions
as before (the integration notes, Hand-off views, list the lines that the chip must add). SRAM
timing rests on typical-only views, so every figure that touches an SRAM is an estimate.
