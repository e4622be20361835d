.. ============================================================================
.. floorplan.rst    dmttx outline, macros, pins and power grid
.. ============================================================================

==========================
dmttx floorplan and power
==========================

1 Design
========

dmttx is one flat block of fourteen register file macros and about 51,000
cells at ``POINTS`` = 2. The derivative dmttx4 is the same design at
``POINTS`` = 4, with about 67,000 cells on a larger outline and the same
arrangement. The twelve 64x64 banks stand in three rows of four in the
west, with PAIR north, MID in the middle and OUT south, all pins facing east
towards the IFFT engines in the centre. TT0 and TT1 stand against the north and east
core edges with their pins facing west. The stream enters in the middle of
the north edge and the DAC port leaves on the south edge, so the ingress and
mapper sit in the north-east and the output stage in the south-east. The
register port and the scan pins are on the west edge beside a 10 um strip
for the register block and the test control. The east edge has no pins.

The scripts that build this are ``flow/floorplan.tcl`` and
``flow/power_grid.tcl``, with their values in ``flow/settings.tcl``. Every
macro is found by its master and by the group and index in its instance path
(``g_pair[b]``, ``g_mid[b]``, ``g_out[b]``, ``g_tt[t]``), never by a list of
names.

2 Outline
=========

2.1 Area
--------

The outline is a 1.6:1 rectangle at 53% starting utilization of the core
area left after the macros and their keep-outs. The cell area is taken after
the scan swap, because each SDFHx1 is 0.073 um2 larger than the DFFHQNx1 it
replaces. Taps and end caps are not counted. The following table gives the
keep-out of each macro, which is its outline with a 6 um channel on the pin
side and a 2 um halo on the three other sides.

====================================  ==============  =====  ============
Macro (outline in um)                 Keep-out (um)   Count  Area (um2)
====================================  ==============  =====  ============
``fakeregfile_64x64`` (8.36 x 28.0)   16.36 x 32.0    12     6,282.2
``fakeregfile_128x64`` (8.36 x 33.6)  16.36 x 37.6    2      1,230.3
Total                                                 14     7,512.5
====================================  ==============  =====  ============

The die adds a margin of 1.08 um (four rows, or twenty sites) on every side
of the core. A core of ``n`` rows is 0.270 ``n`` um high and is given a width
of 0.432 ``n`` + 1.296 um. That width is always a whole number of 0.054 um
sites, and it makes the die exactly 1.6 times as wide as it is high. The
smallest ``n`` whose core area covers the free area and the keep-outs is
taken.

Each size has its own outline, and the flow picks it by ``POINTS``. The
following table gives both derivations. The cell area at ``POINTS`` = 4 is
that of the first full-design run, and at ``POINTS`` = 2 that of run
place-06.

==========================================  ======================  ======================
Quantity                                    ``POINTS`` = 2          ``POINTS`` = 4
==========================================  ======================  ======================
cells after synthesis                       7,333.7 um2             9,616.0 um2
scan flops swapped                          10,241                  12,339
cells after the scan swap                   8,080.2 um2             10,515.5 um2
free core area at 53%                       15,245.7 um2            19,840.6 um2
core area with the macro keep-outs          22,758.2 um2            27,353.1 um2
rows ``n``                                  441                     483
core                                        191.808 x 119.070 um    209.952 x 130.410 um
die                                         193.968 x 121.230 um    212.112 x 132.570 um
==========================================  ======================  ======================

In place-06 the placed cells, taps and repair buffers included, take
8,382 um2, which is 54.7% of the free core area of 15,326 um2. At
``POINTS`` = 4 the cells of the routed database of run signoff-10 take
11,257 um2, which is 56.7% of the free core area of 19,867 um2, as the
floorplan check counts them. The sign-off command reports 53.4% for the same database. The outline
is fixed at RTL freeze by the same derivation.

The four-point outline was derived from a run before RTL freeze, whose cells
took more area than those of the frozen RTL. The following table applies the
same derivation to the frozen RTL in the fixed outlines, from the synthesized
netlist and the scan swap database of runs signoff-13 (two points) and
signoff-12 (four points). Macros and taps are not counted.

==========================================  ======================  ======================
Quantity                                    ``POINTS`` = 2          ``POINTS`` = 4
==========================================  ======================  ======================
cells after synthesis                       7,283.4 um2             9,369.1 um2
scan flops swapped                          10,282                  12,247
cells after the scan swap                   8,032.9 um2             10,261.9 um2
free core area of the fixed outline         15,326.1 um2            19,867.3 um2
starting utilization                        52.4%                   51.7%
==========================================  ======================  ======================

Both sizes start below the 53% of the derivation, the four-point outline by
1.3 points, so it holds about 270 um2 of cells more than the frozen RTL
needs at that utilization.

2.2 Rows and taps
-----------------

Rows run into the pin channels and end 0.5 um short of the macro's east
and west edges, so that the M1 and M2 rails keep their spacing to the
macro's obstruction. Above and below a macro the rows stop 2 um away. On the
side away from the pins the rows are cut 2 um back from the macro. Tap cells
stand at both ends of every row piece and at most 25 um apart within it, so
the 6 um channel rows get taps too.

3 Macros
========

3.1 Placement
-------------

The following table gives the macro placement at both sizes, in um from
the die's lower-left corner, as built in run signoff-05 (``POINTS`` = 2) and
run signoff-10 (``POINTS`` = 4). Orientation MY mirrors the 64x64
LEF, whose pins are all on its west edge, so that they face east. The bank
columns do not depend on the outline.

=======  ========================  ===========  ===================  ============  ============
Group    Instances                 Orientation  x                    y at 2        y at 4
=======  ========================  ===========  ===================  ============  ============
PAIR     ``g_pair[0..3]``          MY           13.122, 29.484,      79.920        86.400
                                                45.846, 62.208
MID      ``g_mid[0..3]``           MY           same                 47.520        54.000
OUT      ``g_out[0..3]``           MY           same                 15.120        21.600
TT       ``g_tt[0]``, ``g_tt[1]``  R0           167.724, 184.140     86.400        97.200
                                                at 2, 185.868,
                                                202.284 at 4
=======  ========================  ===========  ===================  ============  ============

At ``POINTS`` = 2 the bank block ends at x = 76.6 um with the last channel.
That leaves 91.1 um of core width between the block and TT0 in the north,
and 116.3 um south of the tables. The block's 96.8 um of height, halos
included, leaves 12.0 um of core below it and 10.2 um above.

At ``POINTS`` = 4 the bank block ends at the same x, and leaves 109.3 um
between the block and TT0 and 134.5 um south of the tables. It leaves
18.5 um of core below it and 15.1 um above.

The column pitch is 16.362 um, a 2 um halo, the 8.36 um macro and the 6 um
channel, rounded up to the site grid. The row pitch is 32.4 um, the 32 um of
halo, macro and halo rounded up to the 2.16 um grid of section 3.2. The
bank block is centred vertically in the core and then raised to that grid.
TT1 stands in the north-east corner of the core, within 0.4 um of both
edges at ``POINTS`` = 2. At ``POINTS`` = 4 it is 0.4 um from the east edge
and 0.7 um from the north edge, because its lower edge stays on the 2.16 um
grid. TT0 stands about 8 um west of it, so that TT1's channel and TT0's east
halo share that gap.

3.2 Pin access
--------------

Every macro pin is a 24 nm square on M4, and the router reaches it along
its own M4 track or by a via from M5. A macro's lower edge therefore stands
on a multiple of 2.16 um from the die's lower-left corner. That is the
least common multiple of the row height (0.27 um) and the M4 pitch
(0.048 um), so the macro sits on a row boundary and each pin lies on an M4
track.

The 128x64 macros need more. Their M4 supply stripes start 24 nm from the
pin edge, and the stripes are wide enough to ask 72 nm of spacing, so a
wire that runs on past a pin breaks that rule. A via from M5 stays clean
only where its M4 pad ends within the pin. TT0 and TT1 are therefore
stepped west by whole sites until an M5 track runs along their pin edge,
which puts each table at an x of 0.108 um plus a multiple of 0.432 um.

3.3 Checks
----------

Each macro is checked after placement. It must be fixed, inside the core,
on the site and row grid, with every signal pin on an M4 track, and must
not overlap another macro. A failure stops the floorplan stage.

Soft blockages, 2 um deep, cover both open ends of every pin channel. They
keep the global placer from filling the channels with logic that does not
belong to the pin registers.

3.4 Macro cells in the GDS
--------------------------

The kit has no layout for the register files. The GDS therefore holds each
macro as an empty cell with only its outline, as the kit's own merge leaves
it, and the module top merges the macros' own layouts into these cells.
Sign-off's LVS takes them as black boxes traced to their LEF pins.

The abstract is not drawn as metal, for two reasons. The 128x64 LEF puts 52
of its signal pins 24 nm from a supply stripe of the same macro, against the
40 nm that M4 needs, and the deck finds that gap at every one of these pins
whether a wire lands on the pin or not. The read-data pins that no register
takes (``rdata_out`` 56 to 63 of the 64x64, 60 to 63 of the 128x64) would also
stand alone as 24 nm squares, under the minimum M4 width of 44 nm. Run drc-01
records both cases.

4 Pins
======

Pins are placed on M4 on the west edge and on M5 on the north and south
edges, within the following regions. The east edge is excluded.

=====================================  ======  ==================================
Ports                                  Edge    Region
=====================================  ======  ==================================
``s_axis_*``                           north   40 um centred on the edge
``clk_core``, ``rst_core_n``           north   6 to 16 um from the east end
``dac_*``                              south   from the centre less 10 um to
                                               20 um from the east end
``reg_*``, ``clk_reg``, ``rst_reg_n``  west    whole edge
``scan_*``                             west    whole edge
=====================================  ======  ==================================

The regions follow the outline. The following table gives them in um along
the edge from the die's lower-left corner, as the floorplan stage set them
in runs signoff-08 (at 2) and signoff-10 (at 4). The integration notes give
the pins as placed.

=====================================  ======  ==================  ==================
Ports                                  Edge    At 2                At 4
=====================================  ======  ==================  ==================
``s_axis_*``                           north   76.98 to 116.98     86.06 to 126.06
``clk_core``, ``rst_core_n``           north   177.97 to 187.97    196.11 to 206.11
``dac_*``                              south   86.98 to 173.97     96.06 to 192.11
``reg_*``, ``scan_*`` and the          west    0 to 121.23         0 to 132.57
register clock and reset
=====================================  ======  ==================  ==================

5 Power grid
============

5.1 Straps
----------

VDD and VSS run on M1 and M2 rails along the rows and on straps up to M9.
Signals route on M2 to M7, so M8 and M9 carry power alone. The following
table gives the straps of the core grid. The offset is from the core's
lower-left corner, and the pitch is that of a VDD and VSS pair.

=====  ==========  ============  ==========  ===========  ==========
Layer  Direction   Width (um)    Gap (um)    Pitch (um)   Offset (um)
=====  ==========  ============  ==========  ===========  ==========
M1     rails       0.018                     row
M2     rails       0.018                     row
M5     vertical    0.120         0.072       2.7          0.300
M6     horizontal  0.288         0.096       5.4          0.513
M7     vertical    0.544         2.156       5.4          2.000
M8     horizontal  2.000         1.000       6.0          1.000
M9     vertical    2.000         1.000       6.0          1.000
=====  ==========  ============  ==========  ===========  ==========

The grid is sized for the banks. With sign-off's macro figures the twelve
banks draw 89 mW of the 139.5 mW of the workload at the typical corner, all
in the west 80 um of the die. M8 and M9 use the kit's widest strap (2.0 um)
at the 1.0 um spacing that wide metal needs, so each net covers a third of
both layers. M7 has a strap of each net every 5.4 um, which takes about a
fifth of its tracks and keeps every M6 strap within 2.7 um of an M7 strap
of its net. The M5 pitch of 2.7 um puts a strap of each net within 1.4 um
of every cell in the 6 um pin channels. Those hold the densest logic, and
their 18 nm rails are the most resistive part of the supply path.

The vias from M6 up are given a cut pitch of 0.078 um (M6 to M7 and M7 to
M8) and 0.114 um (M8 to M9), because the default arrays break the kit's cut
spacing there.

5.2 Macros
----------

The macros take their supply on horizontal M4 pins that span the macro. A
macro grid lays straps over each macro and connects them to those pins and
to the core grid's M6 and M8 straps. The following table gives its straps,
from each macro's lower-left corner in its placed orientation.

======  ============  =====  ==========  ========  ==========  ===========  =====
Grid    Macros        Layer  Width (um)  Gap (um)  Pitch (um)  Offset (um)  Pairs
======  ============  =====  ==========  ========  ==========  ===========  =====
banks   64x64         M5     0.216       0.072     0.9         0.300        7
banks   64x64         M7     0.544       0.806     2.7         0.300        3
tables  128x64        M5     0.120       0.072     2.7         0.300        3
======  ============  =====  ==========  ========  ==========  ===========  =====

A bank draws about 10 mA on each rail, and the M4 pins are only 96 nm
wide. Seven wide M5 straps of each net therefore give every pin seven via
arrays along its length. The bank straps end 2.2 um short of the pin edge,
so the router keeps its M5 access to the signal pins. The bank grid's own
M7 straps replace the core grid's over the banks and bring the current from
M8 straight down to the M6 straps that cross the bank. The tables draw less
and stand in the east, where the drop is small, so they keep three M5
pairs.

5.3 Bumps
---------

Bumps sit on a 50 um grid with centres at (12.5 + 50i, 12.5 + 50j) um from
the die's lower-left corner, VDD where i + j is even and VSS where it is
odd. Each bump is a pin of its net, made of the parts of that net's M9
straps under a 16 um pad, so the grid is fed only at the bumps. Three straps
of the net lie under every pad.

A bump is placed where its whole pad lies on the die, so its centre lies at
least 8 um inside every edge. At ``POINTS`` = 2 the die is 121.230 um tall,
and three rows fit when the offset is at most 121.230 - 100 - 8 = 13.23 um.
The offset of 12.5 um is used in both directions, and it gives both outlines
four columns and three rows. The following table gives the bumps.

======  ========  ========  =========  =========
y (um)  x = 12.5  x = 62.5  x = 112.5  x = 162.5
======  ========  ========  =========  =========
112.5   VDD       VSS       VDD        VSS
62.5    VSS       VDD       VSS        VDD
12.5    VDD       VSS       VDD        VSS
======  ========  ========  =========  =========

Each rail therefore has six bumps at either size, as the routed databases
of runs signoff-08 and signoff-10 hold them. The block must be placed
on the package's bump array so that its bumps land on these centres.

5.4 Drop
--------

The IR limit of 3% at 1.25 times the power is 2.4% at the power itself,
because static drop is linear in current. The power document gives the
drop of both workloads and its split between the layers.

5.5 Checks
----------

The power grid stage and every later stage check that every supply pin of
every instance is on VDD or VSS and that each net's shapes are connected.
The power grid stage also stops unless the die holds exactly twelve bumps.
A failure stops the stage.

6 Spare cells
=============

6.1 Mix
-------

The layout carries spare cells in clusters, so that a late functional fix
can be made by changing the metal and via layers alone. A fix in this
design is mostly a few gates of control logic and one or two registers, in
the register block, the output unit, the ingress or the tone-table control.
Every cluster holds the following cells, all RVT like most of the logic.
The kit has no two-input mux cell, so AO22 with an inverter serves as one,
and AO22 with one pair left tied serves as a second AND2.

==========================  =====  ============================================
Cell                        Count  Inputs tied
==========================  =====  ============================================
``INVx2``                   2      low
``BUFx2``                   2      low
``NAND2x1``                 2      high
``NOR2x1``                  2      low
``AND2x2``                  1      high
``OR2x2``                   1      low
``AOI21x1``                 1      low
``OAI21x1``                 1      low
``AOI22x1``                 1      low
``AO22x1``                  2      low
``XOR2x1``                  1      low
``XNOR2x1``                 1      low
``SDFHx1``, core tree       2      D, SI and SE low
``SDFHx1``, register tree   2      D, SI and SE low, in the clusters that
                                   section 6.2 picks
``TIELOx1``                 4      none
``TIEHIx1``                 1      none
==========================  =====  ============================================

Two clusters therefore hold 34 gates and 4 core flops, which is the pool
that a fix of about 30 gates and 4 flops needs. Section 6.2 gives the
distance within which the registers of each unit have two clusters. The
spare flop is the scan swap's own type.

6.2 Placement
-------------

Clusters stand on a grid of 24 um in both directions, centred in the core
with its outer points within half a pitch of the edges. A grid point that
falls in a keep-out moves to the nearest free point within 12 um, or is
dropped. A keep-out is a macro with its 6 um pin channel and its 2 um halo,
each widened by 1 um, a soft blockage, or a square of 12 um around the
centroid of each clock tree's registers, where the clock tree stage puts
the tree's root mux and group gates.

Fixes land most often in the register block, the output unit, the ingress
and the tone-table control. A square between grid points, the core's edge
squares included, that holds at least 16 registers of those units gets a
further cluster at the centroid of those registers. Where a row position
outside the keep-outs is then still more than 30 um (Manhattan) from every
cluster, a cluster is added there. Register flops go to clusters until
every register-tree register has two such clusters within 30 um, each time
to the cluster nearest the register that is worst off.

A cluster is laid out cell by cell from the flops down, each cell at the
free row position nearest the cluster's point, outside the keep-outs. The
following table gives the result at both sizes, from the spare stage of
runs signoff-14 (``POINTS`` = 2) and signoff-15 (``POINTS`` = 4). Distances
are Manhattan, from the row positions sampled every micron.

==========================================  ======================  ======================
Quantity                                    ``POINTS`` = 2          ``POINTS`` = 4
==========================================  ======================  ======================
grid                                        8 x 5                   9 x 6
clusters on the grid, dense, for reach      33, 12, 0               47, 17, 0
grid and dense points dropped               8                       7
spare cells                                 1,104                   1,556
gates, flops (core and register), ties      765, 90 + 24, 225       1,088, 128 + 20, 320
spare area                                  131.4 um2               181.8 um2
share of the standard cells                 1.60%                   1.74%
nearest cluster, outside the keep-outs      23.8 um                 23.9 um
second cluster, outside the keep-outs       46.5 um                 38.0 um
nearest cluster, any row                    45.0 um                 45.3 um
second cluster, any row                     49.5 um                 48.0 um
clusters with register flops                12                      10
==========================================  ======================  ======================

The rows farthest from any cluster lie in the pin channels of the bank
block, which hold the macros' pin registers and no spares, and in the
core's corners. The following table gives the mean and largest distance
from the registers of each unit to their nearest and second-nearest
cluster, in um.

==========================  ==============  ==============  ==============  ==============
Registers                   Nearest at 2    Second at 2     Nearest at 4    Second at 4
==========================  ==============  ==============  ==============  ==============
register block              9.1, 24.7       16.1, 35.1      7.9, 25.6       12.4, 26.8
output unit                 6.7, 14.4       13.2, 22.6      6.8, 14.1       12.0, 24.7
ingress                     4.9, 11.1       12.2, 17.9      4.5, 13.3       8.2, 14.5
tone-table control          11.1, 25.6      18.4, 32.8      11.3, 27.6      14.8, 28.1
all registers               13.0, 47.2      21.8, 49.5      12.8, 43.9      20.5, 48.0
==========================  ==============  ==============  ==============  ==============

The second cluster with register flops lies within 28.2 um of every
register-tree register at four points. At two points it lies within
35.1 um. There 25 registers lie beyond 30 um, since no cluster without
register flops stands within 30 um of them.

6.3 Ties and clocks
-------------------

Every spare input is tied through a tie cell of its own cluster, which
drives at most 12 pins, so a fix reconnects a pin by metal alone. Every
spare output is open. The spare flops are clocked from the start. Before
the clock tree is built, each one is connected to the group gate net of the
nearest register of its tree, so the tree builder makes it a leaf and a fix
needs no clock wiring. That adds 114 sinks to the trees at ``POINTS`` = 2
and 148 at ``POINTS`` = 4, about 1% of the sinks. Run record release-1.3
gives the insertion, skew and power before and after the spares.

The spare flops are on no scan chain, and their scan enable, scan input
and data input are tied low, so the chains and their description stay as
the stitch made them. The chain description lists the spare flops apart,
and a spare flop that a change has put to use as used. Such a flop, and any
logic that feeds only it, is left out of scan test. For a fix of 4 flops
and 30 gates that is under 0.1% of the cells.

6.4 Protection
--------------

The spare stage runs after the scan stitch, so the stitch takes no spare,
and before detailed placement, which settles the other cells around them.
Every spare is placed FIRM, so no later placement step moves it. The gates
and ties are held (dont_touch) with their tie nets, so repair neither
resizes, removes nor reuses them. The flops are not held, because the tree
builder refuses a held sink. With open outputs and tied inputs they lie on
no timing path, so repair has no reason to touch them. Fill cells fill
around the spares. The spare check in the sign-off targets compares every
spare of the final layout with the list that the spare stage wrote:
master, place, orientation, tie connections, open outputs and each spare
flop's tree.

6.5 Utilization
---------------

The following table applies the derivation of section 2.1 with the spares
added to the cells after the scan swap. The scan swap figures are those of
section 2.1, which the synthesized netlists of runs signoff-14 and
signoff-15 repeat.

==========================================  ======================  ======================
Quantity                                    ``POINTS`` = 2          ``POINTS`` = 4
==========================================  ======================  ======================
cells after the scan swap                   8,032.9 um2             10,261.9 um2
spare cells                                 131.4 um2               181.8 um2
free core area of the fixed outline         15,326.1 um2            19,867.3 um2
starting utilization                        53.3%                   52.6%
==========================================  ======================  ======================

The two-point outline now starts 0.3 point above the 53% of the
derivation. The outline is fixed at RTL freeze and is not changed for it.

7 Compact build dmttx4_c
========================

The compact build is the four-point derivative in an outline of 200 x 125 um,
four bump pitches wide, so that every lane of an abutted row sees the bumps
at the same place (integration notes, section 13). The RTL, the constraints
and the flow are those of dmttx4; ``make OUTLINE=c POINTS=4`` selects the
outline, the bump origin and the pin moves below. This section is the plan,
written from the floorplan and power-grid stages of the compact build and
from the routed database of run signoff-21 (dmttx4 at release 2.0) before
the first placement; section 7.8 gives the result. The review of the plan
(review findings F54 to F57) corrected the utilization, strip width and
clock tree figures below.

7.1 Outline
-----------

The die is 200 x 125 um (25,000 um2, 1.6:1), the figure of the locked
limits. The core keeps the margin of 1.08 um on every side. On the row and
site grid the core holds 454 rows of 0.270 um (122.580 um) of 3,663 sites of
0.054 um (197.802 um), 24,246.6 um2 as the floorplan stage reports it; the
rows end 0.26 um below the top of the 122.84 um core box, so the top margin
is 1.34 um. Neither die edge is a whole number of rows or sites, which the
row grid does not need: the rows start from the core's lower-left corner.

==========================================  ==============  ==============
Quantity                                    dmttx4          dmttx4_c
==========================================  ==============  ==============
die                                         212.112 x       200.000 x
                                            132.570 um      125.000 um
core on the row grid                        27,379.8 um2    24,246.6 um2
macro keep-outs (section 2.1)               7,512.5 um2     7,512.5 um2
free core area                              19,867.3 um2    16,734.1 um2
cells after the scan swap                   10,251.6 um2    10,251.6 um2
spare cells                                 181.8 um2       168.2 um2
starting utilization                        52.5%           62.3%
==========================================  ==============  ==============

The cells after the scan swap are those of the compact build's scan-swap
stage (12,251 scan flops; taps not counted), which equal dmttx4's, since the
synthesized netlists are identical. The spare stage keeps its 24 um grid of
9 x 6 points and drops 11 of them on the smaller core, so the compact build
holds 59 clusters (1,436 cells) against dmttx4's 1,556 cells. The keep-outs are 30.0% of the new die
against 26.7% of dmttx4's.

The specification (Floorplan) derives the outline at 53% starting
utilization. The compact outline starts at 62.3%, 9.3 points above, because
its die area is fixed by the locked limits rather than derived. That
departure is listed as an open item of the floorplan check in
``signoff/pending``, and the check prints it on every run. The floorplan check
holds the compact build's placed utilization to 58 to 70% in place of the
50 to 62% of the other builds (section 7.6).

7.2 Keep-outs and channels
--------------------------

Each macro keeps the 6 um pin channel and the 2 um halo of section 2.1.
The following table gives what each channel holds in the routed database
of run signoff-21: the cells whose centre lies in the channel beside the
macro's pins, taps and fill left out.

==================================  ==============  ==============  ==============
Quantity                            64x64 banks     TT0, TT1        Source
==================================  ==============  ==============  ==============
signal pins on the pin edge         208             210             LEF
pin span and least spacing          0.11 to 25.74   0.06 to 31.84   LEF
                                    um, 0.096 um    um, 0.144 um
escape layer                        M4 east         M4 west         LEF
channel area                        168.0 um2       201.6 um2       6 um x height
cells in the channel                656 to 877      798 to 820      signoff-21
cell area in the channel            112.9 to        128.2 to        signoff-21
                                    128.6 um2       133.0 um2
share of the channel                67 to 77%       64 to 66%       signoff-21
==================================  ==============  ==============  ==============

The channel holds the bank's pin registers (155 to 232 scan flops), the hold
buffers on the macro's inputs (186 to 443 buffers and 151 to 268 inverters),
the port and request gates of revision B (ICGx4) and, in some banks, the
write-mask and read-select logic. M5 straps run over every macro (seven
pairs over a bank, three over a table; section 5.2), so the pins escape on
M4 into the channel and turn onto M5 and M6 there. No spare cluster stands
in a channel (section 6.2); the clusters nearest the channels serve them.

The channel is not narrowed. At 5 um it would free 32 um2 a bank and
37.6 um2 a table, 459 um2 in all (starting utilization 60.7%), but the
cells that it holds would then fill 81 to 92% of it, and the hold buffers
on the pins have nowhere else to go. A halo of 1 um on the three other
sides would free 889 um2 (59.2%), with the bank row pitch of 30.24 um on
the 2.16 um grid; the rows above and below a macro stop at the halo so that
their rails keep clear of its obstruction, and that clearance has been
built and checked only at 2 um. The compact build's first layout therefore
keeps the keep-outs, and a halo of 1 um is the change held in reserve if
placement shows the build short of area rather than of routing.

7.3 Macros and units
--------------------

The macros stand as in section 3.1, by the same script:

=======  ========================  ===========  ===================  ============  ============
Group    Instances                 Orientation  x                    y, dmttx4     y, dmttx4_c
=======  ========================  ===========  ===================  ============  ============
PAIR     ``g_pair[0..3]``          MY           13.122, 29.484,      86.400        82.080
                                                45.846, 62.208
MID      ``g_mid[0..3]``           MY           same                 54.000        49.680
OUT      ``g_out[0..3]``           MY           same                 21.600        17.280
TT       ``g_tt[0]``, ``g_tt[1]``  R0           185.868, 202.284     97.200        88.560
                                                (dmttx4);
                                                173.772, 190.188
                                                (dmttx4_c)
=======  ========================  ===========  ===================  ============  ============

The bank block keeps its columns and moves 4.32 um south, centred in the
shorter core. It leaves 14.2 um of core below it and 11.8 um above (18.5 and
15.1 um on dmttx4). The tables move 12.1 um west with the east core edge and
8.64 um south with the north edge, to the 2.16 um grid below it, so TT1's
top stands 1.76 um below the core's top. Between the bank block's last
channel (x = 76.6 um) and TT0's channel (x = 167.8 um) the core is 91.2 um
wide, against 103.3 um on dmttx4, about 11% narrower.

The units are not fenced, and the placer puts them by their connections as
on dmttx4: pass 1 and pass 2 east of the banks that they read and write,
the ingress and mapper south of the stream pins and west of the tables, and
the output stage north of the DAC pins. What moves is where they meet: the
twelve banks' buses reach the same engines across a strip 11% narrower,
and the mapper, the tables' readers and the ingress share the north-east
with 12.1 um less width.

7.4 Pins
--------

The pins stay on dmttx4's edges, in dmttx4's order along each edge and on
the same layers (M5 north and south, M4 west). The floorplan stage takes
them from the pin table of dmttx4's abstract at release 2.0
(``flow/dmttx4_pins.tsv``, section 4 and integration notes section 12.2).
Along each edge the pins fall into groups, split where two neighbours stand
more than 10 um apart; each group keeps its own spacing and moves as a
whole, so that its centre stands at the same fraction of the edge as on
dmttx4, on the track pitch of its layer (0.048 um). That gives:

==============================  ===========================  ===========================
Group                           dmttx4 (um)                  dmttx4_c (um)
==============================  ===========================  ===========================
stream, north                   x = 122.604 to 126.0         x = 115.500 to 118.9
``clk_core``, ``rst_core_n``    x = 196.140, 196.236         x = 184.956, 185.052
DAC, south                      x = 97.548 to 137.964        x = 90.828 to 131.244
register and scan, west, lower  y = 4.044 and up             y = 3.708 and up
register and scan, west, upper  up to y = 128.460            up to y = 121.692
==============================  ===========================  ===========================

``clk_core`` stays at the east end of the north edge, 15.0 um from the
corner (16.0 um on dmttx4). The pin-order check (section 7.7) compares edge,
order and layer of every pin of the compact abstract with dmttx4's table.

7.5 Timing, clock tree and test
-------------------------------

- Wires. The die is 5.7% narrower and 5.7% shorter, and the cells stand
  closer (61% against 52% at the start). Nets between the bank block and
  the engines shorten by up to 20 um (the strip between them), which is
  2 to 4 ps at SS on a repeated M4/M5 net. The worst paths of dmttx4 are
  the stream input to the ingress (``s_axis_tvalid`` to ``u_ingress``,
  +24.8 ps at SS in signoff-21), which keeps its port budget and its short
  wire, and paths inside the twiddle multiplier, which do not depend on
  the outline. The plan expects setup within 5 ps of dmttx4's, in either
  direction, with the same repair and threshold recovery.
- Clock tree. The trunk from ``clk_core`` to the bank block's root is about
  12 um shorter (184.96 against 196.14 um along the north edge, 4.3 um less
  drop to the block). dmttx4 read 318.9 ps at SS at the tree stage and
  340.0 ps on the routed database, after threshold recovery had moved most
  tree buffers back to LVT, with 58.9 ps of skew. The compact build expects
  the same growth of about 21 ps after the tree stage, so the tree stage
  should read at most about 325 ps to end within the limit of 350 ps. The
  clock check on the final database measures it; keeping the tree buffers
  out of threshold recovery, as the grade does, is the fallback.
- Test. Chains are stitched by location into 16 chains of four groups as on
  dmttx4, within 2%, with lockup latches where a chain crosses groups; the
  group gates and the stagger of the clocking document section 4 do not
  depend on the outline, so the stagger stays near 4.9 ns.
- Spares. The spare stage keeps its 24 um grid of 9 x 6 points, and drops
  more of them on the smaller core, so it places 59 clusters against 64.
  Each cluster then serves about 8% more cells, and the distance from a
  register to its nearest cluster is about that of dmttx4 (the same pitch);
  the spare report gives the figure.
- Hold. The fast corner's hold on the macro pins needs the same buffers; at
  61% they have less room around the channels, and legalisation may move
  them further from the pins.

7.6 Congestion
--------------

At 62.3% starting utilization, and about 68% once the tree, the repair
buffers and the spares are in (dmttx4 grew from 51.6% to 56.7% of its free
area by the routed database of signoff-21), the placer has 8 points less
room to spread cells than on dmttx4. Congestion is expected:

- in the strip between the bank block and TT0, where the twelve banks'
  read and write buses (about 1,500 nets) meet pass 1 and pass 2 in 91.2 um
  of width instead of 103.3 um;
- at the mouths of the bank channels, where those buses turn from M4 onto
  M5 and M6 under the soft blockages;
- in the north-east, between the stream pins and the tables, where the
  ingress, the mapper and the tables' readers share 12.1 um less width.

The placement density of 0.62 stays. The placer counts it on the rows'
area with the channels, about 19,260 um2, on which the compact build starts
near 53% and ends near 59%. The plan judges each layout at global placement
(the placed timing and the early sign-off) and at the trial global route
after detailed placement (the tightest area and the share of the die above
100%, against place-06's 120% and 1.6%), and routes only with no overflow.
If the bank channels' mouths overflow, soft blockages over them are the
first change, since a narrower halo frees area but does not relieve the
mouths.

The floorplan check holds the placed and routed compact build to 58 to 70%
of its free area: about the starting 62.3% less 3 points, as for the
other builds (53% less 3), and the 68% expected after repair plus 2
points.

7.7 Checks
----------

- The floorplan check (section 3.3) with the compact build's utilization
  band.
- The pin-order check: ``scripts/pin_compare.py --order`` reads dmttx4's
  pin table and the compact build's placed DEF (in CI) or final abstract
  (in the own checks), and fails unless every pin is on the same edge, in
  the same order along it and on the same layer, with the same direction.
- The spare check and the power grid stage's count of twelve bumps, as on
  the other builds.

7.8 Result
----------

The compact build was laid out once with the plan's floorplan and signed
off in run signoff-23. The placed timing was +21.0 ps at SS in the flow's
timer, and the trial global route after detailed placement read 119% at its
tightest area, east of ``g_pair[2]`` at (45.6, 84.4) um, with 0.3% of the die
above 100%, so no blockage or halo change was needed. The route stage's
global route left 3 gcell edges over the adjusted capacity by 3 tracks, all
with free tracks, at the mouth of the channel east of ``g_pair[2]``, and
detailed routing ended with no violation. The following table gives the
plan's expectations against the result.

====================================  ======================  ======================
Figure                                Plan                    signoff-23
====================================  ======================  ======================
starting utilization                  62.3%                   62.3%
final utilization (floorplan check)   about 68%               68.2%
worst setup, func, SS                 within 5 ps of +24.8    +20.2 ps
core insertion, SS                    about 340 ps            336.9 ps
core skew, SS                         about 58.9 ps           47.7 ps
chains                                16 within 2%            765 to 766 cells
shift stagger, SS                     near 4.9 ns             4.88 ns
spare clusters                        59                      59 (1,436 cells)
wire length                           below 378,648 um        389,907 um
====================================  ======================  ======================

The wire length rose by 3% although the die shrank by 11%: the placer
spreads the same cells over less free area with more detours around the
denser channels, and the hold repair added 1,034 buffers after the tree.
The picture of the routed build (``runs/final4_c.png``) shows the bank
block in the west, pass 1 filling the centre and east, pass 2 around the
banks, the mapper and ingress along the north edge west of the tables, and
the output stage over the DAC pins.
