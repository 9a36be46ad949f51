area-01: standard-cell area from synthesis to sign-off
=======================================================

The standard-cell area grows from 371,964.2 µm² as synthesized (413,128.7 µm² with every flop at
its scan flop's area) to 531,279.5 µm² in the sign-off's cell_area_um2, 42.8% more. This record
breaks that growth down by cause for the signed-off layout of signoff-02.

The breakdown was run as

.. code-block:: text

    python3 scripts/area_breakdown.py

with --layout, --synth-area, --report and --views pointed at a frozen copy of that run's stage DEFs,
synthesis area report, sign-off report.json and SRAM LEFs, whose defaults are build/layout,
build/synth/area.txt, build/signoff/mtse/report.json and build/views. It took 7 s, and --csv FILE
also writes the table as CSV. The script reads the twelve stage DEFs in flow order and follows every
instance by name from one stage to the next. A spares stage after the scan swap is read where its
DEF exists, and this layout has none. A new instance is classed by the name that its stage gives it
and by its master. A change of master on the same name is counted as resizing at the stage that made
it, and a removed instance is charged to the stage that removed it. Cell sizes come from the kit's
merged LEF and the SRAM LEFs.

What the sign-off counts
------------------------

cell_area_um2 is the area of every instance in the standard-cell rows (LEF class CORE) that has at
least one pin besides the supplies. It therefore counts logic, flops, buffers, clock cells, tie
cells and antenna diodes, and leaves out taps (CORE WELLTAP), fill (CORE SPACER) and decaps, whose
pins are all supplies, as well as the macros. Recomputed by that rule from eco.def, the layout holds
54,711 such cells of 531,279.5392 µm², which is exactly the report's placed_cells and
cell_area_um2. The script fails when its sum misses the sign-off's figure by more than 0.1%, and
when the floorplan DEF or the scan swap misses the synthesis report by more than 0.1%.

.. code-block:: text

    synthesis: 371,964.2 um2 as synthesized, 371,964.2 um2 as placed at floorplan (0.000% off)
    synthesis: 413,128.7 um2 with flops at scan area, 413,128.7 um2 after the scan swap (0.000% off)
    sign-off: cell_area_um2 531,279.5 um2 in 54,711 cells, this table 531,279.5 um2 in 54,711 cells of eco (0.0000% off)
    unclassified: none

Results
-------

Cells is the change in the number of instances and resized the number whose master changed. The
share is taken of the sign-off's 531,279.5 µm². The rows of master swaps at equal area (355, 2,523,
821 and 11 instances at place, post_cts, route and eco) are left out here. The layout holds no
spare cell and no decap.

=============  ===========================  =======  =======  ==========  =======
Stage          Cause                        Cells    Resized  Area (µm²)  Share
=============  ===========================  =======  =======  ==========  =======
floorplan      synthesized netlist          36,761   0        371,964.2   70.01%
scan_swap      scan flops                   0        6,575    41,164.5    7.75%
global_place   port buffers                 157      0        591.8       0.11%
scan_stitch    port buffers                 8        0        40.0        0.01%
scan_stitch    scan lock-up latches         1        0        15.0        0.00%
place          scan_en and test_mode trees  346      0        2,725.1     0.51%
place          tie cells                    98       0        367.9       0.07%
place          repair buffers               4,440    0        28,996.6    5.46%
place          upsized cells                0        539      1,188.6     0.22%
place          downsized cells              0        326      −1,700.4    −0.32%
place          removed cells                −5       0        −23.8       0.00%
cts            clock tree                   848      0        12,953.7    2.44%
post_cts       repair buffers               10,583   0        54,240.8    10.21%
post_cts       hold buffers                 485      0        2,333.5     0.44%
post_cts       upsized cells                0        3,532    10,161.0    1.91%
post_cts       downsized cells              0        2,078    −6,956.7    −1.31%
post_cts       removed cells                −1,110   0        −7,200.7    −1.36%
route          tie cells                    31       0        116.4       0.02%
route          repair buffers               635      0        4,860.9     0.91%
route          restructured logic           1,130    0        6,423.7     1.21%
route          hold buffers                 671      0        2,970.3     0.56%
route          antenna diodes               81       0        202.7       0.04%
route          antenna repeaters            58       0        579.3       0.11%
route          upsized cells                0        3,327    9,629.2     1.81%
route          downsized cells              0        222      −1,241.2    −0.23%
route          removed cells                −542     0        −3,399.5    −0.64%
eco            repair buffers               11       0        101.3       0.02%
eco            hold buffers                 24       0        91.3        0.02%
eco            upsized cells                0        35       97.6        0.02%
eco            downsized cells              0        3        −13.8       0.00%
all            total counted                54,711            531,279.5   100.00%
taps           taps (left out)              11,510   0        14,401.3
final          fill (left out)              59,903   0        270,156.6
eco            fill (left out)              −12      38       −276.5
=============  ===========================  =======  =======  ==========  =======

Summed over the stages, the table gives the area that each cause added. The last columns give the
cells of the signed-off layout at their final size under the cause that added them, so that
resizing and removal fall to the cells' own causes. The hold buffers stand at 5,521.5 µm², the same
figure that `make check-hold` gave in signoff-02.

===========================  ===========  =======  ==============  =======
Cause                        Added (µm²)  Share    Standing (µm²)  Share
===========================  ===========  =======  ==============  =======
synthesized netlist          371,964.2    70.01%   416,987.4       78.49%
scan flops                   41,164.5     7.75%    0.0             0.00%
repair buffers               88,199.6     16.60%   85,011.5        16.00%
upsized cells                21,076.5     3.97%    0.0             0.00%
downsized cells              −9,912.0     −1.87%   0.0             0.00%
removed cells                −10,623.9    −2.00%   0.0             0.00%
clock tree                   12,953.7     2.44%    13,021.2        2.45%
restructured logic           6,423.7      1.21%    6,429.9         1.21%
hold buffers                 5,395.2      1.02%    5,521.5         1.04%
scan_en and test_mode trees  2,725.1      0.51%    2,137.0         0.40%
port buffers                 631.9        0.12%    889.6           0.17%
antenna repeaters            579.3        0.11%    579.3           0.11%
tie cells                    484.2        0.09%    484.2           0.09%
antenna diodes               202.7        0.04%    202.7           0.04%
scan lock-up latches         15.0         0.00%    15.0            0.00%
===========================  ===========  =======  ==============  =======

Where the area grows
--------------------

Of the 159,315 µm² added after synthesis, the scan swap gives 25.8%. It is expected, and the
floorplan's 46% utilization already counts it. Timing and electrical repair gives 59.7% (buffers,
resizing, restructuring and removal together, 95,164 µm²), the clock tree 8.1%, hold buffers 3.4%,
the scan_en and test_mode trees 1.7%, and port buffers, ties, the lock-up latch and antenna cells
1.2%. By stage, placement repair adds 31,554 µm², the clock tree 12,954 µm², repair after the tree
52,578 µm², repair on the routes 20,142 µm² and the ECO 277 µm².

Repair after the tree grows most. Setup repair there inserted 8,668 buffers and inverters
(44,445 µm²), and slew and load repair 1,914 buffers (9,791 µm²), while 948 of the 4,381 slew
buffers that placement repair had put in (6,362 µm² of 28,644 µm²) were taken out again. No log says
why, but the flow and the floorplan give likely causes. The stage repairs slew and load with a
25% slew and 10% load margin and cuts wires at 1,000 µm, to cover routing and the sign-off's
extraction. The FFT and weighting datapaths cross the macro field, because every pin sits on the
north edge, and the approved list has no drive strengths 12 and 16, so long nets take chains of
weaker buffers. Upsizing adds 21,077 µm² and
downsizing gives back 9,912 µm², mostly after the tree and on the routes. On the routes, 1,130
restructured cells (6,424 µm²) replace 2,935 µm² of synthesized logic, more than half of it in the
reciprocal and scale units of the weighting lanes.

The clock tree is 848 cells net. Of its 12,954 µm², 11,825 µm² are the 727 clkinv_8 that the tree
builder placed below the branches, because clkinv_8 is the only cell that the flow gives it. The
hand-placed trunk (20 clkinv_8 and 12 clkbuf_8), 14 unit gate copies in place of the three gates,
and 78 clkbuf_2 for branch balance, cfg_clk delay and memory clocks make up the rest. The hold
buffers take 1.04% of the counted area against the specification's limit of 8%. Repair added 129 tie
cells to the two of the netlist (484 µm²), so that 112 of the 131 tie nets reach one instance
each.

The sign-off leaves out 14,401.3 µm² of taps (11,510 cells) and 269,880.1 µm² of fill (59,891
cells) in the signed-off layout.

What was not read or checked
----------------------------

The layout stages' logs were not in the copy, so the repair commands' own counts of inserted and
resized cells were not read or compared. Each cause comes from the instance's name, its stage and
its master alone. Names such as load_slew, rebuffer, remap, antbuf and antload are those that the
router's repair commands give, and reading rebuffer as setup repair and remap as restructuring rests
on those names. A cell whose name no rule knows, or whose master does not fit its name, is listed as
unclassified and does not fail the run. None was found here. The repairs that made these cells were
timed with the typical-only SRAM views, so the amount of repair rests in part on those estimates.
The fault demonstration (`bash tests/area_faults.sh`, on the same copy) gave 6 of 6: the clean
layout reconciles, and a missing stage DEF, an unknown master, a stage DEF cut inside its
components, a sign-off figure 1% high and a stale synthesis report each fail on their own fault.
