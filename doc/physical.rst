Telluride-MTSE physical design
==============================

`mtse` is laid out flat on a 1.6:1 outline with every pin on the north edge. Its nine SRAM
macros stand in three columns. The logic runs in two half-spines between the columns, in the
channels between stacked macros, and in a band along the north edge. Signals use met1 to met4,
which the macros block, so every path to a memory runs in a half-spine or a channel. The power
grid ends on met5 straps that line up with the chip's own.

This guide gives you the sizes and where they come from, the power grid, the clock tree, the
timing plan and the scan structure. Figures computed from the trial standard-cell area of
0.45 mm² are marked as plan estimates. The floorplan script recomputes them from every synthesis
until RTL freeze, when the outline is fixed, and the layout's reports then replace them.

Release 2.0 is a new layout from the whole flow. It keeps release 1.1.1's floorplan, regions, macro
placement and orientation, pins, power grid, clock trunk and scan plan, and adds the SRAM port
gates to the clock tree (see Clock tree). Release 1.1 was a metal-only change of the release 1.0
layout (Telluride-MTSE release notes, Release 1.1).

Floorplan
---------

Memories
~~~~~~~~

Pin sides are given for the unrotated macro (R0), as its LEF draws them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (µm)
     - Used
     - Port 0 pins
     - Port 1 pins
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 × 416.54
     - 6
     - clk0, csb0, web0 and addr0[8:2] on the west edge (met3). addr0[1:0], wmask0, din0 and
       dout0 on the south edge (met4), dout0 between x = 141 and 530 µm
     - clk1, addr1[1:0] and dout1 north, addr1[6:2] and csb1 east, addr1[8:7] south
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 × 397.5
     - 3
     - csb0, web0 and addr0[7:1] on the west edge (met3). clk0, addr0[0], wmask0, din0 and dout0
       on the south edge (met4), clk0 at x = 29.4 µm
     - clk1 (x = 450.4 µm), addr1[0] and dout1 north, addr1[3:1] and csb1 east, addr1[7:4] south

Each macro has vccd1 and vssd1 rings, with met4 on its west and east sides and met3 on its north
and south sides. The macro area is::

    A_M = 6 · 683.1 · 416.54 + 3 · 479.78 · 397.5 = 2,279,368 µm²

Outline
~~~~~~~

Utilization means standard-cell utilization here: the standard-cell area A_S divided by the core
area less A_M. A_S is the area of the synthesized netlist with every flop counted at the area of
its scan twin (sdfxtp_1 for dfxtp_1 adds 6.26 µm²), without taps, fill or later buffers. With the
specification's 46% and the 1.6:1 aspect ratio::

    A_core = A_M + A_S / 0.46
    W = √(1.6 · A_core),  H = W / 1.6

The script rounds W to whole sites (0.46 µm) and H to whole rows (2.72 µm) and checks that the
utilization stays within one point of 46%. The sign-off command counts taps and macros as well,
so its own utilization figure reads about 84%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial value (plan estimate)
   * - A_S
     - 0.45 mm²
   * - Core
     - 2,282.98 × 1,428.00 µm (525 rows), 45.9% utilization
   * - Die
     - 2,319.78 × 1,449.76 µm

The core sits inside the die with margins of 10.88 µm (four rows) at the south and north and
18.40 µm (40 sites) at the west and east. The margins hold routing only. The side columns stand
on the core's west or east edge, so the unused port 1 of every side memory faces that edge, and
the bottom memories' north-edge pins face the south edge once turned. csb1 must still be tied
high and addr1 tied off, and those wires reach their pins through the margin. The west and east
margins are 1.6 times the south and north ones, so the die is 1.6:1 like the core. The south
margin also sets the phase of the macro grid below. clk1 of an unused port 1 is tied low in its
wrapper, like csb1 is tied high, because a clocked clk1 would put a clock sink at the far end of
every side memory, on the core's edge for the bottom ones.

Columns and channels
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Column (north to south)
     - Placed
     - Orientation
   * - West: u_capture_ram0, u_eigen_ram0, u_eigen_ram1
     - on the core's west edge
     - R180 (all three)
   * - Centre: u_capture_ram1, u_fft_bank0, u_fft_bank1
     - centred on the core
     - MX, MX, R0
   * - East: u_taper_ram, u_eigen_ram2, u_eigen_ram3
     - on the core's east edge
     - MX (all three)

Each macro is turned so that its port-0 address and control pins face the nearest half-spine and
its port-0 data pins face north. The bottom memory of a side column stands on the core's south
edge, so its data pins must face north, and every side memory faces north with it. Each channel
and the band then carry the data pins of one memory only. The FFT banks use both ports.
u_fft_bank0 (MX) puts its port-0 data into the channel above it and its port-1 data into the
channel between the banks. u_fft_bank1 (R0) puts its port-1 data into that middle channel too and
its port-0 data into a channel below it. The middle channel therefore holds the port-1 read
registers of both banks, which the butterfly reads in the same cycle. The banks' port-0 pins face
the west half-spine and their port-1 pins the east one.

Every macro's top edge lies 0.8 µm above a multiple of 6.9 µm in die coordinates. A channel
between two stacked memories of height h must then have a width c with c ≡ −h (mod 6.9), which
gives 45.76, 52.66 or 59.56 µm between 32x512 memories and 44.10, 51.00 or 57.90 µm between
32x256 memories. With the 10.88 µm south margin, the lowest side memories stand at 12.06 µm, and
the 1.18 µm below them holds no row. The script spreads the spare height evenly over the
band and the channels, moves each top edge to the nearest grid line, and then checks that every
channel and the band are at least 40 µm. The spare height widens them toward 60 µm, and the three
top memories end on one grid line, so the band is straight.

.. list-table::
   :header-rows: 1

   * - Side columns (die y, µm)
     - Centre column (die y, µm)
   * - band 1,380.80 to 1,438.88 (58.08)
     - band 1,380.80 to 1,438.88 (58.08)
   * - u_capture_ram0, u_taper_ram 964.26 to 1,380.80
     - u_capture_ram1 983.30 to 1,380.80
   * - channel 59.56
     - channel 57.90
   * - u_eigen_ram0, u_eigen_ram2 488.16 to 904.70
     - u_fft_bank0 527.90 to 925.40
   * - channel 59.56
     - channel 57.90
   * - u_eigen_ram1, u_eigen_ram3 12.06 to 428.60
     - u_fft_bank1 72.50 to 470.00
   * -
     - channel 61.62 (from the core edge at 10.88)

These are plan estimates at the trial area. The west column runs from x = 18.40 to 701.50 µm, the
centre column from 920.00 to 1,399.78 µm and the east column from 1,618.28 to 2,301.38 µm.

As built at the frozen outline (make floorplan, in the flow of runs/signoff-07.rst), the core runs
from 10.88 to 1,419.84 µm and the band is 52.84 µm. The side columns keep 52.66 µm channels. In the
centre column u_fft_bank0 stands two grid steps (13.8 µm) below the even spread
(``macro_lowered`` in flow/settings.tcl), so the channel above it is 71.70 µm, the channel between the
banks 51.00 µm and the channel below u_fft_bank1 40.92 µm. The channel above u_fft_bank0 carries the
routes between the half-spines besides the bank's port-0 registers. At the even spread (57.90 µm)
the router took about 30 of those nets round it, over the slew limit, and at 64.80 µm 13; at
71.70 µm the first detailed route left none (runs/closure-02.rst).

Fit condition
~~~~~~~~~~~~~

The side columns bind. Stacked at the narrowest legal channels, their top memory ends at
1,353.20 µm, and a 40 µm band puts the core's north edge at 1,393.20 µm. The centre column needs
21 µm less. So::

    H_min = 1,393.20 − 10.88 = 1,382.32 µm
    A_S ≥ 0.46 · (1.6 · H_min² − A_M) = 357,900 µm²

Above about 0.358 mm² of standard cells the columns fit the 46% outline. The trial area leaves
46 µm of spare height. One weighting lane instead of two would bring the design close to the
limit. The floorplan script computes the fit before it places a macro. When it fails, the script
stops with the height needed and the height available. It never narrows a channel or the band
below 40 µm and never changes the utilization or the aspect ratio, so the decision goes back to
the plan.

Half-spines and regions
~~~~~~~~~~~~~~~~~~~~~~~

Each half-spine is::

    h = (W − 2 · 683.1 − 479.78) / 2 = (W − 1,845.98) / 2

which is 218.50 µm at the trial size (plan estimate) and 182.9 µm at the fit limit. The half-spines
run the full height of the core below the band.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
     - Density ceiling
   * - North band
     - port registers and pin buffers, the register port and its cfg_clk tree, the wrapper
       registers of the three top memories
     - 0.45
   * - Half-spines
     - capture, taper multiply, sequencer and output FIFO at the top, the FFT engine beside the
       banks, the eigenspectrum unit and the lanes in the south half
     - 0.72
   * - Channels
     - each memory's wrapper registers beside its pins, lanes in the side channels, FFT logic in
       the centre channels
     - 0.51

A density is the placed cell area (taps and repair buffers included, fill and spare cells left
out) over the region's area. The region check reads it after placement. On met1 to met4, a design at 68% after
the clock tree and hold repair has routed cleanly and one at 74% has not, and the tree and hold
buffers add about three points after placement. With the fitted wire values the repair at
placement adds about 9% of the cell area, and the half-spines stand at 0.617 and 0.627 after
placement (runs/signoff-05.rst); a placement of runs/signoff-03.rst reached 0.653 in the east one.
The channels' ceiling was 0.50 until the same layout put 0.509 in the west column's upper channel;
it routed with no marker and passed the sign-off's routing and DRC checks at that density, and the
ceiling is now 0.51.
The channels and the band also carry the macro
pins' and the ports' wiring, so they are held lower. Note that the plan's unit estimates put about
0.43 mm² of placed cells in the units assigned to the half-spines, against about 0.37 mm² of room
at their ceiling, so the lanes must also fill the side channels and the FFT engine the centre
channels. Soft placement blockages 30 µm deep cover both open ends of every channel, where its
routes leave for the half-spines.

During global placement the side columns' channels are held to 15%. Unheld they took 37 to 44% of
unit logic, and with the release 2.0 netlist their ends at the half-spines overflowed at global
routing (runs/route-04.rst). At 30% the grade's netlist stranded datapath stages there and
overflowed, and at 5% and 10% a half-spine went over 0.72 (runs/area-04.rst). Their logic goes to
the half-spines, which stood at 0.659 and 0.708 after placement of the release 2.0 layout, so
their ceiling is 0.72 (0.65 up to release 1.1.1). That layout routed with no marker and passed the
sign-off. The band is held 5 points under its ceiling in global placement, since the pin registers
and port buffers join it afterwards.

The half-spines are not held in global placement. Before legalization, the placement moves cells
from the top of a half-spine into the band above it until the half-spine stands a point under its
ceiling, since the band has room. The netlist with the synchronized register port came out of
global placement with the east half-spine at 0.724; 293 cells (3,965 µm²) moved, and after
legalization the half-spines stand at 0.706 and 0.719 and the band at 0.347. Moved 2 points under,
the east half-spine's clock leaves spread, and after the ECO's evening of the clock 74 register
clock pins came over the slew limit. A hold on the
half-spines during global placement changed the whole placement, and so did wider side channels,
and their routed layouts missed setup, the clock slew limit or convergence of the detailed route
(runs/crossing-01.rst).

Spare cells
~~~~~~~~~~~

Spare cells for metal-only changes are placed and locked before global placement
(flow/spares.tcl), so that every later stage works around them. A trial global placement
measures the logic in each region, and clusters are shared out in proportion to it until their
area reaches 1% of the netlist's standard-cell area at scan area. Each cluster stands in one row
and holds twelve cells, enough for a small logic change.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
   * - tie
     - sky130_fd_sc_hd__conb_1, with a free site on each side
   * - nand2_a, nand2_b
     - sky130_fd_sc_hd__nand2_1
   * - nor2_a, nor2_b
     - sky130_fd_sc_hd__nor2_1
   * - inv_a, inv_b
     - sky130_fd_sc_hd__inv_1, sky130_fd_sc_hd__inv_2
   * - mux2
     - sky130_fd_sc_hd__mux2_1
   * - and_or
     - sky130_fd_sc_hd__a21o_1
   * - buf_a, buf_b
     - sky130_fd_sc_hd__buf_2, sky130_fd_sc_hd__buf_4
   * - flop
     - sky130_fd_sc_hd__sdfxtp_1, clock tied low

A cell is named spare_CLUSTER_ROLE. Every input of a cluster, the flop's clock, data, scan data
and scan enable included, is tied to the LO output of the cluster's own tie cell through the net
spare_CLUSTER_tie_lo, and every output is left open. The gates and the tie nets are held against
repair. The scan stitch leaves the spare flops out, and since their clock is a constant, the clock
tree does not reach them. The utilization figure and the hold-buffer share leave the spares out and
report them apart, and the off-list check counts them like every other cell.

.. list-table:: Spare clusters by region (run of flow/spares.tcl on the netlist of commit 50e721d)
   :header-rows: 1

   * - Region
     - Logic in the trial placement (µm²)
     - Clusters
   * - North band
     - 24,118
     - 3
   * - West half-spine
     - 158,002
     - 19
   * - East half-spine
     - 157,975
     - 18
   * - West column channels (two)
     - 31,359
     - 4
   * - Centre column, south channel
     - 8,179
     - 1
   * - East column channels (two)
     - 31,600
     - 4
   * - All
     - 411,233
     - 49 (588 cells, 4,108 µm²)

The two centre channels between memories carry no logic during global placement and get no
cluster.

Pins
~~~~

The 175 pins stand on met2 at the die's north edge, on met2 tracks, west to east in the order of
the interface description. clk is placed on the track nearest the die's vertical centre line,
with the 33 sample pins to its west and the 141 pins from rst_n to scan_out to its east. The pins
fill the span over the two half-spines and the centre column. The pitch on each side is that
side's span divided by one more than its pin count, rounded down to whole met2 tracks (0.46 µm). At the trial
size that is 13.34 µm to the west and 3.22 µm to the east (plan estimate). cfg_clk and cfg_rst_n
stand at the west end of the register-port group.

Power grid
----------

The supplies are VDD and VSS. Every macro's vccd1 and vssd1 join them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Pitch for each net
     - Where
   * - met1
     - rails 0.48 µm wide along the rows
     - 5.44 µm
     - every row
   * - met4
     - vertical straps 1.6 µm wide
     - 27.6 µm (30 met4 tracks)
     - half-spines, band and channels, ending at the 4 µm macro halo
   * - met5
     - horizontal straps 1.6 µm wide
     - 27.2 µm, VDD first at 13.6 µm above the die's south edge, VSS 13.6 µm above each VDD strap
     - the whole die, macros included

The met5 straps fall where the chip's straps fall when the block's origin sits on the chip's
27.2 µm grid. The grid generator counts its offset from the core's south edge, so the script gives
it 13.6 − 10.88 = 2.72 µm. Every band or channel taller than 28.8 µm holds at least one met5
strap of each net, so the 40 µm minimum suffices. Where a met5 strap crosses the met4 side of a
macro ring of its own net, a via4 joins them, about 15 crossings per net on each side of a macro.
In a channel, no met4 strap stands in front of the facing memory's signal pins, because they are
reached on met4 from the channel. The rails there are fed at both ends of the pin span, up to
about 450 µm apart. The block's supply pins are its met5 straps, which the chip's own met5 straps
continue, fed at their west and east ends.

The static drop below is an estimate of this plan. It takes each SRAM at 4 mW (the specification's
figure, resting on typical-only models) and 40 mW for the standard cells until the workload's
power run gives a figure, 76 mW in all, or 42 mA on each rail at 1.8 V.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Estimate
   * - One met5 strap (41 Ω from end to end) carrying its share of three macros and two
       half-spines (0.77 mA), fed at both ends
     - 4.5 mV
   * - A channel's met1 rail fed only at the ends of a 450 µm pin span, at three times the mean
       current density
     - 1.2 mV
   * - via4 at a macro ring and the rails between met4 straps elsewhere
     - under 0.1 mV
   * - Total on each rail
     - about 6 mV (0.3% of 1.8 V)

Fed from one end only, the met5 strap alone would drop about 16 mV. Both figures lie well within
the specification's 3%. The block claims 1% of it as its own share, and the chip must deliver the
supply to the strap ends within the rest. The sign-off configuration holds the block to that 1% as a goal.
Its static drop check feeds each supply over the whole of the block's met5 pins, which cover every
strap from end to end, so its figure leaves out the drop along the straps, which the table above
puts at 4.5 mV (0.25%) for straps fed at both ends.

Clock tree
----------

clk
~~~

The clk pin stands on the die's centre line. A clkinv_8 pair in the band below it drives two band
segments, west and east, to the tops of the two half-spines. No clock wire can cross a macro on
met1 to met4, so the trunk runs down the centre column as two lines, one in each half-spine. Each
line is a chain of clkinv_8 cells about 450 µm apart, with a tap at the level of each pair of
channels (side and centre channels lie at nearly the same heights) and one at the south end. The
trunk cells are placed by script and fixed, and an odd-depth tap takes its branches through one
more inverter so that every branch is true. From each tap, branches run east and west through the
channels. Each unit's sky130_fd_sc_hd__sdlclkp_4 gate (behind `mtse_clock_gate`, test enable on
scan_en) stands at the tap or branch point nearest the unit. A unit that spans both half-spines is
best given one gate in each, with the same enable, so that no gated net crosses the centre column.
The tree builder builds only below the trunk, from the approved clock buffers. The approved list
has no clkbuf_16 and no delay cells.

The macro clock pins all lie within 45 µm of a half-spine once the macros are turned (clk0 of a
side memory 41.7 µm below its top on the half-spine side, clk0 and clk1 of a 32x256 memory 29.4 µm
from its west or east end). Before the tree is built, the script takes the SRAM clock pins off the
net. Afterwards it hangs each macro clock pin on the leaf net of that macro's own read-data
registers, through one cell beside the pin. For a gated port that cell is the port's clock gate
(sky130_fd_sc_hd__sdlclkp_4 behind `mtse_clock_gate`, test enable on test_mode), and for port 0 of
the two FFT banks, which stays ungated, it is a clkbuf_2 (Telluride-MTSE specification, Port
clocks). This meets the rule of the specification's SRAM read timing section by construction.
The registers of a gated port 0, read-data registers included, sit behind the wrapper's register
gate, which the script treats as it treats a unit gate: a copy stands at each tap that the
wrapper's registers go to, and the port gate hangs on a leaf of that copy, so such a macro's clock
passes two gates. u_taper_ram's and u_capture_ram0's registers split between two taps and have
two copies each, the other five wrappers one. Kept whole at the memory's tap, the registers of
u_eigen_ram3 came out with one clock pin over the 150 ps slew limit at the typical corner
(runs/route-05.rst).

The clkbuf_2 made the macro's clock about 0.31, 0.17 and 0.11 ns later than its registers' at ss,
tt and ff, about twice the margin that rule asks for. The port gate (sdlclkp_2) takes longer: on the
release 2.0 layout a gated macro's clock lags its latest read-data register by 0.25 to 0.37 ns at
the slow corner, estimates on the typical-only SRAM models. The least margin over the read timing
rule is 0.083 ns, at u_capture_ram0; the others keep 0.11 to 0.20 ns (`make clock-final`). The lag takes up to about 0.1 ns more from the half-cycle read path than the
clkbuf_2 did.

Skew and insertion delay are the binding clock margins in release 2.0, because the lag counts in
both and the memory clock pins are the latest sinks. With the register gates the slow corner's
insertion delay, 3.470 ns at u_capture_ram1's clock pin, lies 0.030 ns under its limit and the
skew, 0.658 ns, 0.042 ns under its own. The branch balancing therefore counts each memory clock pin behind its
port gate as a sink of the gate's branch, pads the early branches against it with up to 240
clkbuf_2 cells, and the ECO stage evens out the ends of the routed tree (Closure, step 4). Without
the first, the routed skew was 0.827 ns at the slow corner; with it and without the ECO's ends,
0.707 ns (runs/route-04.rst).

Insertion delay is at most 3.5 ns and skew at most 0.7 ns at every corner, over every register and
SRAM clock pin on clk. The sign-off command's figures leave the SRAM pins out, so the project's
clock script (scripts/clock_report.tcl) measures both limits on every layout, together with each
read-data register's arrival against its macro's.

.. list-table:: Clock tree as built on clk, every register and SRAM clock pin
   :header-rows: 1

   * - Layout
     - ss_100C_1v60 insertion / skew
     - tt_025C_1v80 insertion / skew
     - ff_n40C_1v95 insertion / skew
   * - runs/signoff-02.rst (platform wire values)
     - 3.093 / 0.487 ns
     - 1.787 / 0.319 ns
     - 1.249 / 0.242 ns
   * - runs/signoff-03.rst (fitted wire values, spares)
     - 3.347 / 0.678 ns
     - 1.857 / 0.368 ns
     - 1.235 / 0.251 ns
   * - runs/signoff-05.rst (every net routed again in the repair rounds, cell LEF fixed)
     - 3.327 / 0.735 ns
     - 1.836 / 0.402 ns
     - 1.222 / 0.273 ns
   * - runs/signoff-07.rst (crossing channel widened, extraction by OpenROAD)
     - 3.265 / 0.578 ns
     - 1.820 / 0.335 ns
     - 1.207 / 0.222 ns
   * - release 2.0 as first declared, commit 5a16072 (port gates, clock ends evened out in the ECO
       stage)
     - 3.461 / 0.686 ns
     - 1.903 / 0.370 ns
     - 1.256 / 0.248 ns
   * - runs/release-2.0.rst (port and register gates)
     - 3.470 / 0.658 ns
     - 1.890 / 0.354 ns
     - 1.246 / 0.245 ns

Every row comes from `make clock-final` on the layout that the run record names, and is an estimate,
because the SRAM clock pins rest on typical-only models. On the later layouts the latest sink is the
clock pin of u_capture_ram1 at every corner. With the fitted wire values the tree builder sees the
clock wires' real resistance (1.70 Ω/µm with vias at the slow corner, against the platform's met3
value of 0.157 Ω/µm), and the tree came out about 0.25 ns longer and with 0.19 to 0.25 ns more skew
at the slow corner. The rows up to runs/signoff-05.rst were extracted with the router's own engine,
which reads the trunk's wires 11% light against the sign-off (Routed extraction, below): its
0.735 ns at the slow corner, over the limit, reads 0.596 ns (insertion 3.369 ns) on the same layout
extracted as the sign-off extracts it (runs/closure-02.rst). The last row is extracted that way.
Single inverters are used along the trunk, because pairs lengthen it, and the leaves stay light
enough for the sign-off command's 150 ps clock slew at the typical corner (113 ps on the layout of
runs/signoff-07.rst). The rows but the last two are layouts of release 1.0, which release 1.1 kept,
and have no port gates; on the last two the latest sink is u_capture_ram1's clock pin behind its
gate or gates.

Below the pin, one clkinv_8 for each half of the die drives the head of its half-spine and a band
driver. Each half-spine's trunk reaches four taps, every one four inverters from the pin, and the
band has two more. At each tap stand a copy of each unit's and wrapper's clock gate for its
registers there and a clkbuf_8 for the ungated registers, and the tree builder works below each
branch alone. All read-data registers of a memory go to the tap nearest its clock pin, and each of
the memory's clock pins hangs on the leaf of the nearest of them through its port gate or clkbuf_2,
with one more buffer where the lag would fall under 8% of the arrival. Early branches are padded
with clkbuf_2 cells, and cfg_clk is delayed to the mean arrival of clk, because shift mode times
both pins as one tester clock. Each synchronizer's second stage is then moved onto its first stage's
leaf, because the first stage's output net is held unbuffered and hold repair cannot mend that hop:
on leaves of their own the two stages of u_regs.u_run_request_sync stood 0.23 ns apart at the fast
corner and missed hold by 0.02 ns (runs/closure-02.rst).

cfg_clk
~~~~~~~

The cfg_clk tree covers the north band only. Its pin stands at the west end of the register-port
group, and its sinks are the register port's cfg_clk flops and the cfg_clk side of every
synchronizer, all placed in the band. The tree builder builds it alone. No cfg_clk sink may lie
outside the band.

The 36 registers that answer a register-port access (access state, taper request, cfg_ack and
cfg_rdata) sit behind the register port's own clock gate. The tree builder gives the gate's output a
tree of its own, about as deep as the main one, and a clkbuf_8 beside the cfg_clk tree's root drives
the gate. That buffer is fed from the chain of cfg_clk pad buffers at the pad that brings the gated
registers' mean arrival nearest the rest of the domain, since the sign-off holds every port register
within 0.6 ns of the mean. On a leaf of the cfg_clk tree those registers came 1.2 ns late, and hold
repair added about 370 buffers; fed from the last pad, they came 0.59 to 0.67 ns late.

Timing plan
-----------

Every path is timed in both modes at three corners, with the SRAMs by their typical view.

.. list-table::
   :header-rows: 1

   * - Corner
     - Parasitics
     - Mainly binds
   * - ss_100C_1v60
     - maximum RC
     - setup
   * - ff_n40C_1v95
     - minimum RC
     - hold
   * - tt_025C_1v80
     - typical RC
     - clock slew, power and IR drop

Cells and nets get 5% derates, early and late. The SRAMs get 10%, because their Liberty exists at
the typical corner only, so every SRAM figure at the other corners is an estimate. After the setup
uncertainty, a scan flop's clock-to-output and setup (about 0.65 and 0.4 ns at the slow corner)
and the derates, a clk stage has about 8.5 ns, which is six full-adder delays of 1.2 ns with
about 1.3 ns left for wires. Multipliers take two stages. The butterfly's read to write-back stays
within 10 cycles.

The SRAM read path has half a cycle. dout changes after the macro's falling edge (0.53 ns after it
in the typical view, 0.58 ns with the derate) and is captured at the next rising edge by the
read-data register beside the pin, with no logic in between. At the slow corner, after the setup
uncertainty and the register's setup, the path has 5.425 − 0.58 − 0.4 − 0.4 = 4.05 ns of slack,
or about 3.7 ns once the clock lag above and the wire are taken off. The macros' address, data and mask pins carry a
0.04 ns slew limit that no cell meets. They are held to the SDC's limit instead and listed as macro
pins in the sign-off configuration.

Port budgets count from the mean clock arrival at the registers (`at_mean_arrival` in the SDC), so
the tree's insertion delay is not charged to a port. The port registers stand in the band under
their pins, and the sign-off command holds them within 3% of the period or 500 ps of the mean. The
budgets themselves are listed in the integration notes (Telluride-MTSE integration notes, Ports).
Every crossing between clk and cfg_clk has a `set_max_delay` of at most 13 ns that ignores clock
latency, and no hold check.

Wire parasitics
~~~~~~~~~~~~~~~

Placement, the clock tree and global routing time the layout on estimated wires. The estimates
take their resistance and capacitance from flow/wire_rc.tcl, which sets every routing layer and
via layer with set_layer_rc and the signal and clock wires with set_wire_rc, at the slow, typical
and fast corners. The values are fitted to the sign-off's own extraction of a routed layout, so
that an estimate reads about what the sign-off will read. The file is written by
scripts/derive_wire_rc.py from a routed DEF and the sign-off's SPEF of each corner::

    python3 scripts/derive_wire_rc.py --def build/layout/eco.def \
        --tech-lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
        --spef slow=build/signoff/mtse/parasitics/ss_100C_1v60.spef \
        --spef typical=build/signoff/mtse/parasitics/tt_025C_1v80.spef \
        --spef fast=build/signoff/mtse/parasitics/ff_n40C_1v95.spef \
        --stock $FLOW_HOME/platforms/sky130hd/setRC.tcl --out flow/wire_rc.tcl

`make wire-rc` runs it on the signed layout and the sign-off's parasitics of the last whole run.
Run it again after a sign-off of a layout that differs much from the last one, and commit the
file. It takes about 10 s for 58,000 nets on two threads.

Method
^^^^^^

For each net, the script sums the routed length on each layer and counts the cuts on each via
layer from the DEF's regular wiring, and reads the total capacitance and the sum of the
resistances from the SPEF. The total includes the coupling capacitance, about half of it, because
the timer counts coupling as capacitance to ground. Pin capacitance is not in it (the SPEF says
PIN_CAP NONE). The capacitance per micron of each layer, and the resistance per micron of each
layer and per cut of each via layer, are then found by least squares over the signal nets. Each
net is weighted by one over the square root of its measured value, so that every micron of wire
counts alike and neither the many short nets nor the few longest ones decide alone.

* Nets shorter than 10 µm are left out. They make up 45% of the nets but 5% of the wire, and
  their resistance is mostly vias.
* Clock nets are left out of the fit. They are the nets that the DEF marks USE CLOCK, which are
  exactly those reached from clk and cfg_clk through buffers, inverters and clock gates (853).
* A net whose measured value lies more than five robust standard deviations (1.4826 times the
  median absolute deviation) from the fit is rejected, and the fit is repeated until no more nets
  are rejected.
* A layer with less than 0.5% of the fitted length or cuts gets the platform's value times the
  fitted ratio of its neighbouring layer, and the script says so. li1, met5 and via4 carry no
  signal wiring, so their values only serve where a net happens to use them.
* The script stops when R² of a fit falls under 0.95 or the fitted sum of the fitted nets is off
  by more than 5%.

set_wire_rc takes the mean of the layer values, weighted by the length that signal or clock nets
run on each layer. The clock's capacitance is scaled by the ratio of the clock nets' own measured
to fitted sums (0.90), because the tree's wider spacing lowers its coupling. The placement
estimate puts no via along a wire and one met1 to met2 via at each pin, so the resistance per
micron gets the via resistance per micron of the nets of 100 µm and more, less that one via per
pin.

Values
^^^^^^

The values below were fitted to the signed-off layout of runs/signoff-02.rst and its sign-off
extraction at each corner. Values marked with an asterisk are the platform's, scaled as above.

.. list-table:: Capacitance (fF/µm)
   :header-rows: 1

   * - Layer
     - Share of length
     - Platform
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - li1
     - 0
     - 0.150
     - 0.172*
     - 0.162*
     - 0.143*
   * - met1
     - 33.2%
     - 0.172
     - 0.198
     - 0.187
     - 0.165
   * - met2
     - 29.2%
     - 0.136
     - 0.181
     - 0.155
     - 0.139
   * - met3
     - 23.0%
     - 0.215
     - 0.236
     - 0.226
     - 0.196
   * - met4
     - 14.6%
     - 0.148
     - 0.221
     - 0.203
     - 0.181
   * - met5
     - 0
     - 0.154
     - 0.230*
     - 0.212*
     - 0.188*
   * - Signal wires
     -
     - 0.172 (met1)
     - 0.204
     - 0.188
     - 0.166
   * - Clock wires
     -
     - 0.215 (met3)
     - 0.191
     - 0.174
     - 0.156

.. list-table:: Resistance (Ω/µm, vias Ω per cut)
   :header-rows: 1

   * - Layer
     - Platform
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - li1
     - 71.8
     - 134.9*
     - 100.2*
     - 75.8*
   * - met1
     - 0.893
     - 1.678
     - 1.247
     - 0.943
   * - met2
     - 0.893
     - 1.673
     - 1.244
     - 0.941
   * - met3
     - 0.157
     - 0.231
     - 0.170
     - 0.126
   * - met4
     - 0.157
     - 0.230
     - 0.170
     - 0.126
   * - met5
     - 0.0178
     - 0.0262*
     - 0.0193*
     - 0.0143*
   * - mcon
     - 9.25
     - 9.47
     - 9.42
     - 9.39
   * - via
     - 4.50
     - 4.76
     - 4.70
     - 4.65
   * - via2
     - 3.37
     - 3.58
     - 3.54
     - 3.51
   * - via3
     - 0.377
     - 3.55
     - 3.51
     - 3.49
   * - via4
     - 0.0058
     - 0.055*
     - 0.054*
     - 0.054*
   * - Signal wires
     - 0.893 (met1)
     - 1.549
     - 1.247
     - 1.034
   * - Clock wires
     - 0.157 (met3)
     - 1.700
     - 1.458
     - 1.288

The sign-off extracts vias at 9.3, 4.5, 3.41, 3.41 and 0.38 Ω per cut, and the fitted values lie
within 6% of these, the rest being the wire under the via's enclosure. Note that the platform's
via3 and via4 values are a ninth and a sixty-fifth of the sign-off's, and that via4 keeps its
error here, since no signal net uses it. Vias make up half of the extracted resistance of all
nets. In the signal value at ss_100C_1v60 they make up a quarter (0.388 of 1.549 Ω/µm), and in
the clock value almost half (0.781 of 1.700 Ω/µm), since a clock leaf net has many pins.

Fit quality
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Corner
     - Nets fitted (rejected)
     - Capacitance R²
     - Capacitance, 5% to 95% of nets
     - Resistance R²
     - Resistance, 5% to 95% of nets
   * - ss_100C_1v60
     - 30,831 (39)
     - 0.983
     - −16.6% to +15.6%
     - 1.000
     - −0.9% to +0.9%
   * - tt_025C_1v80
     - 30,831 (40)
     - 0.983
     - −16.7% to +15.2%
     - 1.000
     - −0.8% to +0.7%
   * - ff_n40C_1v95
     - 30,831 (49)
     - 0.986
     - −15.4% to +13.7%
     - 1.000
     - −0.7% to +0.6%

The spread of a single net's capacitance comes from its neighbours, which no per-layer value can
know. Its resistance follows its length and vias almost exactly.

Read with the flow's LEFs in the router, the signed-off layout estimated from its placement gives
the figures below against the sign-off's extraction. The long nets' capacitance stays about 11%
low, because a placement estimate follows the shortest tree while the routes of nets over 30 µm
run 4 to 10% longer, and long nets run more on met3 and met4, whose capacitance lies above the
mean.

.. list-table::
   :header-rows: 1

   * - Placement estimate of the layout of runs/signoff-02.rst
     - Platform values
     - flow/wire_rc.tcl
     - Sign-off extraction
   * - Setup slack, func, ss_100C_1v60
     - +0.474 ns
     - +0.061 ns
     - +0.025 ns
   * - Hold slack, func, ff_n40C_1v95
     - +0.075 ns
     - +0.100 ns
     - +0.092 ns
   * - Capacitance of all nets, ss_100C_1v60
     - 0.80 of the sign-off's
     - 0.95
     -
   * - 200 longest nets, capacitance and resistance, ss_100C_1v60
     - 0.76 and 0.61
     - 0.89 and 1.07
     -
   * - 200 longest nets, capacitance and resistance, ff_n40C_1v95
     - 0.92 and 0.94
     - 0.87 and 1.11
     -

Routed extraction
^^^^^^^^^^^^^^^^^

After detailed routing, the flow extracts each corner with the sign-off's own rule file
(rules.openrcx.sky130A.max, nom and min.calibre) and the sign-off's cut resistances, and times
each scene on its own corner's result. On the signed-off layout this reads the sums below, as
shares of the sign-off's, where the platform's rcx_patterns.rules, extracted once for all
corners, had read far less resistance at the slow corner and far more capacitance at the fast
one.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sign-off, all nets
     - Platform rules, all nets / 50 largest
     - Sign-off rules, all nets / 50 largest
   * - ss_100C_1v60
     - 505.3 pF, 5,631 kΩ
     - C 1.026 / 1.011, R 0.824 / 0.737
     - C 1.057 / 0.979, R 0.968 / 0.970
   * - tt_025C_1v80
     - 464.0 pF, 4,884 kΩ
     - C 1.117 / 1.074, R 0.949 / 0.914
     - C 1.036 / 0.955, R 0.973 / 0.972
   * - ff_n40C_1v95
     - 409.9 pF, 4,357 kΩ
     - C 1.265 / 1.224, R 1.064 / 1.102
     - C 1.031 / 0.952, R 0.977 / 0.975

With the same rule files, the router's current extraction engine still read 0.15 to 0.6 fF more
than the sign-off's on each net under 30 µm, so its routed setup slack at the slow corner read
0.16 ns below the sign-off's on that layout (−0.135 ns against +0.025 ns) and 0.12 ns below on the
layout before the ECO (−0.214 ns against −0.091 ns). Its engine of the release that the sign-off
runs read −0.016 ns and −0.083 ns on the same two layouts, and within 0.005 ns for hold at the fast
corner (runs/correlation-01.rst), but it read the clock trunk's wires, which carry a non-default
rule of double spacing, 11% light (1.212 pF against 1.366 pF over the 16 trunk nets of the layout of
runs/signoff-06.rst) and the signal nets 0.7% light. The clock check then read the east branches
0.19 ns early at the slow corner. The flow therefore extracts with OpenROAD's extract_parasitics on
the stage's DEF (tools/extraction.tcl), which gave the sign-off's values net for net on that
layout (runs/closure-02.rst).

Timing closure
~~~~~~~~~~~~~~

Closure runs in four places, each on better wires than the one before:

1. Synthesis times with a late derate of 1.10 on cells and wires, 5% over the constraints' own,
   to leave room for the wires and buffers that layout adds. Without it the reciprocal's first
   stage was built from ripple adders and placement found it 1.37 ns short
   (runs/layout-place-03.rst).
2. After the clock tree, repair of slew and load, setup at both corners to a 0.5 ns margin, area
   recovery and hold repair with a 0.1 ns margin, on placement estimates with the wire values
   above. At 10.85 ns the routed rounds lost 0.3 to 0.7 ns of setup, which the margin covers
   (runs/closure-03.rst).
3. During routing, repair on the global routes with a 0.25 ns setup margin. After the first
   detailed route, every net that went far round a crowded place (over twice its pins' span and
   150 µm over it) is routed again, first and held to 1.3 times its span, by the router's own
   length bound; the router's own repair of routed timing then repairs setup, slew and load on
   wires extracted with the slow corner's rules, routes each of its rounds and takes back a round
   that loses. Up to three plain rounds follow on the flow's extraction of each corner, with 0.1 ns
   for setup and 0.05 ns for hold. A round counts slew and load misses with the scan_en and
   test_mode trees' case analysis lifted, as the sign-off counts them, repairs only what it found
   short (slew with a 5% margin, setup without sizing any cell down, and hold), legalizes only new
   and resized cells and routes only its changed nets again, then routes the detours again.
4. An ECO on the finished layout (flow/eco.tcl) on the parasitics that a sign-off run of the
   timing checks alone extracted from that layout. It first evens out the clock's ends: a
   clkbuf_2 goes ahead of each leaf whose registers come more than 0.62 ns before the latest
   sink (on the slow corner's late arrivals), where that makes no sink the latest and keeps every
   read-data register inside its memory's capture margin, and a read-data register that no pad
   fits moves onto the leaf of its memory's port gate. Then it repairs as in step 3, with a 10%
   slew margin, routing only the changed nets again, for up to three more rounds. A load pin that
   the round began over the slew limit and that stands more than 100 µm from its driver gets a
   buf_4 halfway along the wire, because the repairs time a routed net on its global route's
   estimate: on the first release 2.0 layout with register gates one 0.19 pF net of the
   butterfly read 0.512 ns at the slow corner against the 0.5 ns limit through five rounds
   (runs/route-05.rst).

On the release 1.0 layout (runs/signoff-07.rst) the first detailed route left no pin over the slew
or load limit and setup and hold met, so no routed round repaired anything and the ECO found nothing
to change. The release 1.1.1 RTL with the port gates did not route that way: the side channels
overflowed where they meet the half-spines, 22 to 75 pins came out over the slew limit on detoured
nets, and plain rounds that routed their changes again drew new detours each time (runs/route-04.rst).
The detour step, the router's repair and the side channels' ceiling in placement are the fix.

Scan
----

Flops are swapped for their scan twins after the floorplan, and eight chains are stitched by
location after the first global placement. The stitch script splits the placed flops into eight
groups of equal count by position, and orders each group from the end nearest its scan_in pin to
the end nearest its scan_out pin. Chain lengths differ by at most 1% of the longest.

Within a chain the flops of each clock domain are grouped, so a chain changes domain at most once.
A sky130_fd_sc_hd__dlxtn_1 lock-up latch, clocked from the launching flop's own clock net, stands
at each change. In shift both clock pins carry one tester clock, but the two trees differ by about
2 ns of insertion at the slow corner (plan estimate), so the latch's half period of hold margin is
what makes the hop safe. The gated branches of clk are one domain and need no latch. Each
synchronizer's first stage is followed in its chain by its own second stage, so no chain ends on a
first stage and no first stage drives any other flop.

scan_en drives the scan enable of every flop and the test enable of every unit clock gate. test_mode
drives the reset bypasses, the ORs that hold the SRAM selects high, and the test enable of every
SRAM port gate. Both are buffered as trees from the approved cells, within the fanout limit of the
flow. Neither is timed at speed, because only the func and shift modes are.
