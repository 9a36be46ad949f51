Speed grade: pipelined RTL and placement plan at 10.85 ns
========================================================

Each row below is one synthesis and placement at 10.85 ns, timed at ss_100C_1v60 before timing
repair (`make synth place place-report speed-report`), with ideal clocks. The classes are those of
runs/speed-01.rst. Commits name the RTL; "channels" is the side channels' density ceiling in
global placement (flow/settings.tcl).

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL, channels
     - WNS (ns)
     - TNS (ns), ends
     - Worst class, cause
   * - baseline (speed-01)
     - release 2.0, 30%
     - −1.856
     - −108.479, 170
     - weight sum's alignment, logic
   * - spectrum port
     - 2bf49fd, 30%
     - −4.778
     - −65.571, 118
     - capture's power sum, 17 of 28 cells buffers on a wire from the north band into the west
       channel and back; spec_ready now meets by 0.433 ns
   * - weighting, capture and squarers pipelined
     - f8a018a, 30%
     - −4.772
     - −64.305, 63
     - squarer's normalization, split between the west column's two channels 430 µm apart
   * - the same
     - f8a018a, 20%
     - −3.451
     - −65.746, 66
     - taper multiply, wire; global routing overflowed
   * - the same
     - f8a018a, 15%
     - −1.483
     - −24.677, 33
     - squarer's normalization, wire; routed with no violation, routed setup +0.672 ns after the
       route stage's repair
   * - eigenspectrum values' transport stage
     - b0c103d, 15%
     - −2.603
     - −13.784, 12
     - taper coefficient, stranded in the east channel below the taper memory
   * - the same
     - b0c103d, 10%
     - −2.141
     - −27.937, 38
     - taper rounding stage, its register in the west channel
   * - the same
     - b0c103d, 5%
     - −0.823
     - −5.611, 16
     - lane reciprocal, logic; west half-spine 0.729, over its 0.72 target
   * - taper products' transport stage (RTL freeze)
     - 079d786, 15%
     - −0.346
     - −0.511, 6
     - lane reciprocal and ratio, logic (2 to 3 buffers a path); half-spines 0.702 and 0.710
   * - the same
     - 079d786, 10%
     - −0.387
     - −1.180, 4
     - lane products, logic; east half-spine 0.733, over target

Two trials that do not fit the table: raising synthesis's late derate from 1.10 to 1.20 on
b0c103d met every logic class at placement but grew the cells to 429,115 µm² (47.90%, against
the 48% ceiling) and still missed by 5.076 ns on the squarer's wire, so the derate stays. Raising
the channels to 40% on 2bf49fd overflowed global routing near the centre of the north band.

What was found
--------------

The RTL work cut the logic classes. The weighting's sum selects, LEAK decode and reciprocal steps,
the capture's power sum, the squarers and the spectrum port all meet at placement (commits
c52b6ff, 73d1aa2, a662f98, f474442, 2bf49fd). What remained were wire classes: a stage whose
register placement put beside one memory and whose logic it put beside another, with chains of
four to five slew buffers between them. The side channels took stray datapath cells up to their
30% ceiling, and stages split between channels 430 µm apart or between a channel and the north
band. Two causes were fixed at their source:

- The eigenspectrum values fan out to memories in both side columns, so placement drew the
  squarers' last stage towards them. A transport register now stands before the memories
  (commit b0c103d), and the writes move one cycle later.
- The taper products go from the north edge to the FFT banks in the centre column, so placement
  drew the rounding stage towards the banks. A fifth taper stage carries them (commit 079d786),
  and a taper load takes one cycle more.

The channels are held to 15%. At 5% and 10% one half-spine rose over its 0.72 target; at 20%
and 30% stages stranded in the channels and global routing overflowed.

RTL freeze
----------

The placement of commit 079d786 misses by 0.346 ns before repair, within the 5% of the period
(−0.54 ns) that the grade allows, with 6 failing endpoints, all logic paths in the lanes and the
butterfly with two or three buffers each. That RTL is the grade's RTL freeze. Excerpt of its class
report::

    stage place, func, ss, worst slack -0.346 ns, total negative slack -0.511 ns
    failing endpoints: 6
      slack  ends cells added arrival  start unit -> end unit
     -0.346     2    20     2  10.293  g_lane[1].u_lane -> g_lane[1].u_lane.u_reciprocal
     -0.063     1    19     2  10.042  g_lane[1].u_lane -> g_lane[1].u_lane.u_ratio
     -0.039     1    24     3   9.995  u_fft -> u_fft.u_butterfly
     -0.037     1    21     2   9.984  g_lane[0].u_lane -> g_lane[0].u_lane.u_reciprocal
     -0.006     1    22     3   9.986  g_lane[1].u_lane.u_ratio -> g_lane[1].u_lane.u_scale

Clock gate enables meet by 4.514 ns at worst and SRAM read data by over 4 ns, both with ideal
clocks. The pre-repair figure of the wire classes moved by 1 to 3 ns between placements of
nearly the same netlist, so a later netlist change can show them again.
