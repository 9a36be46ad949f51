signoff-04: every net routed again in the repair rounds, setup met, and an mcon rule broken
============================================================================================

The flow of runs/signoff-03.rst, with the routed repair rounds routing every signal net again from
new global routes (the clock nets keep their wires), built the finished layout at eight threads
(`make final gds`). The flow read setup +0.101 and +0.241 ns at the start of rounds 2 and 3, and
42 pins over the slew limit at the end, with 0.685 ns of clock skew at the slow corner
(`make clock-final`; routing the clock nets again as well had given 0.703 ns, over the limit).

Whole sign-off (`signoff run signoff/mtse.toml --record -j 8`):

.. code-block:: text

    OPEN  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 42 pins over; worst load_slew77836/A 2.02 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 3 pins over; worst rebuffer87667/Y 426.7 fF (at most 360.7)
    PASS  slack        48 of 48 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at (1576.31, 847.20) in mtse,
                 (1576.31, 847.02) in mtse, (886.99, 1135.52) in mtse and 1 more
            note: density was not checked
    SIGNOFF FAIL mtse (not signed off): 27 passed; failed: drc; open: electrical

Setup and hold now pass (+0.272 ns and +0.092 ns). The DRC markers stand at two set flops
(u_eigen_ram2.p0_write_n, sdfstp_1, and u_sequencer.engine_clock_enable, sdfstp_2), where the router
put an mcon via (L1M1_PR) on the first li1 port of SET_B. The kit's LEF gives that port as li1 alone,
but the cell draws its own mcon there to the pin's met1 strap, and the two cuts together are longer
than 0.17 µm. Routing the two nets again chose the same access. The layout now reads a run-time copy
of the platform's cell LEF in which that li1 port of sdfstp_1, _2 and _4 is an obstruction
(scripts/make_views.py), so the router reaches SET_B on its met1 port or on its other li1 port, which
the LEF gives with its mcon. runs/signoff-05.rst judges the layout built that way.
