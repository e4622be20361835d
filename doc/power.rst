.. ============================================================================
.. power.rst    power and static IR drop of dmttx
.. ============================================================================

===========================
dmttx power and IR drop
===========================

1 Design
========

dmttx takes one supply pair, VDD and VSS, from the checkerboard of bumps
described in the floorplan document (section 5.3), six on each rail. The
grid is fed only at those bumps.

The specification limits the static drop to 3% of the supply on each rail at
1.25 times the power of each workload. The sign-off command judges the
functional workload at the typical corner. Scan shift with random fill is
judged at the SS corner by the project's own check, ``scripts/ir_shift.tcl``,
which this document describes.

2 Limit at the power itself
===========================

The grid is a linear resistive network, and each cell draws a current equal
to its power over the supply. The drop at every node therefore scales with
the total power. A drop of 3% at 1.25 times the power is a drop of
3 / 1.25 = 2.4% at the power itself. The sign-off configuration sets this
limit, and the shift check solves the grid at both powers and reports both.
The shift check also requires the two solutions to differ by the factor 1.25
within 1%, which shows that the instance powers it sets were taken in place
of any the analysis computes.

3 Functional workload
=====================

The sign-off command runs the testbench's workload (every tone at 64-QAM,
random payload) on the final netlist and takes the window in which every
stage of the pipeline is busy. It solves each rail at the typical corner
(0.7 V) with its own layer resistances, which are 0.401 ohm a square on M7
to M9. Each macro takes its Liberty power plus the specification's figure
(1.2 mW for a bank and 1.5 mW for a tone table), so the drop is an estimate
that rests on the kit's register file models. The following table gives the
figures of run signoff-05 for the block, ``POINTS`` = 2.

=============================  ===========  ==================================
Item                           Value        Where
=============================  ===========  ==================================
power                          139.9 mW     of which macros 98.9 mW
VDD worst drop                 12.0 mV      clock buffer at (43.2, 85.1) um
VDD worst drop (% of 0.7 V)    1.72
VSS worst drop                 14.4 mV      ``g_mid[2]`` (50.0, 61.4) um
VSS worst drop (% of 0.7 V)    2.05
limit (% of 0.7 V)             2.4
=============================  ===========  ==================================

The twelve banks in the west 80 um of the die draw most of the power. In run
ir-01, on an earlier routed database of this size with the same grid, about
four fifths of the worst drop on each rail arose in M8 and M9, on the way
from the bumps to the middle row of banks, whose nearest bump belongs to the
other rail. The rest divided between the vias down to M4 and the banks' own
M4 pins.

The derivative dmttx4 (``POINTS`` = 4) has the larger die of 212.112 x
132.570 um with the same six bumps a rail and the same grid. The following
table gives its figures in run signoff-10, in the same workload window.

=============================  ===========  ==================================
Item                           Value        Where
=============================  ===========  ==================================
power                          158.0 mW     of which macros 98.8 mW
VDD worst drop                 14.8 mV      ``g_tt[1]`` (206.5, 114.1) um
VDD worst drop (% of 0.7 V)    2.11
VSS worst drop                 14.8 mV      ``g_mid[2]`` (50.0, 67.9) um
VSS worst drop (% of 0.7 V)    2.11
limit (% of 0.7 V)             2.4
=============================  ===========  ==================================

Of the 158.0 mW, the clock network takes 8.38 mW and leakage 1.90 mW. The
cells add 59.2 mW to the macros' 98.8 mW, where the block's cells add
41.0 mW, so the drop at four points is closer to the limit on both rails.
VDD is worst at TT1 in the north-east corner. The east 50 um of the die
lie beyond the last column of bumps (x = 162.5 um), and the bump nearest TT1
is a VSS bump.

4 Shift workload
================

4.1 Clocks
----------

In shift mode ``scan_mode`` and ``scan_en`` are high and both root
multiplexers pass ``scan_clk`` at 5 ns. The phase counter opens one group
gate at each edge, so every register shifts on one edge in four, at 50 MHz,
and the groups' edges lie 5 ns apart. The clock nets below the roots run at
200 MHz. Below each group gate the clock pulses once every 20 ns and is high
for one eighth of the time. The power engine propagates no clock through
the multiplexers and gates, so the check sets these rates on their outputs,
and the rates of the clock buffers below follow from them.

4.2 Data
--------

Random fill gives each register output a toggle probability of 0.5 on every
shift edge of its group, which is 0.125 toggles per ``scan_clk`` period. The
check sets this rate on every register and lockup latch output. The six
registers outside the chains (the reset synchronizers and the phase counter)
get the same rate, which changes nothing among about 12,000.

Combinational nets take the rate that the power engine propagates from the
register outputs through each cell's function, with a duty of 0.5 at every
register. This is the expected toggle rate for independent random bits. It
leaves out glitches, which the functional logic makes when its inputs change
on different edges, and the correlation between adjacent bits of one chain.
Both are small beside the clock and register power in shift, where three of
four registers hold in every cycle.

The tester holds the functional inputs, so they do not toggle. Each
``scan_in`` pin toggles like a register of its chain.

4.3 Macros
----------

The wrappers hold the read and write enables of every macro low in shift, so
the read data holds and the macros' outputs are set still. Each macro is
given the specification's shift figure of 0.1 mW in place of its Liberty
power, for both sizes.

5 Sources
=========

Each bump is a voltage source with a square of the pad's size (16 um),
centred on the bump, on the net's M9 straps. Every M9 node of the net under
the pad is tied to the source, as it is under a real pad. VDD bumps hold
0.63 V and VSS bumps 0 V. Layer resistances are those the layout flow sets,
the platform's values up to M7 and the flow's own for M8 and M9, which the
platform leaves at zero. The flow's M8 and M9 values (8.4 and 8.9 ohm per
um of a 40 nm wire) come to 0.34 and 0.36 ohm a square, a little below the
sign-off command's 0.401. With 0.401 ohm a square on both layers, on the
two-point database of section 6, the check read 0.133% (VDD) and 0.154%
(VSS) at 1.25 times the power.

6 Shift results
===============

The following table gives the shift power and the worst drop per rail from
the runs of ``scripts/ir_shift.tcl`` in run signoff-05 for the block (die
193.968 x 121.230 um) and in run signoff-10 for the derivative dmttx4 (die
212.112 x 132.570 um), both with six bumps per rail and the parasitics
extracted by the flow. The drop scaled by 1.25 from one power to the other
on both rails at both sizes, within the check's 1%.

=================================  ==========  ===========  ==========  ===========
Item                               1.0 x at 2  1.25 x at 2  1.0 x at 4  1.25 x at 4
=================================  ==========  ===========  ==========  ===========
cells, internal (mW)               2.601                    3.375
cells, switching (mW)              1.831                    2.410
cells, leakage (mW)                0.535                    0.705
macros, 14 at 0.1 mW (mW)          1.400                    1.400
total shift power (mW)             6.367       7.959        7.889       9.862
VDD worst drop (mV)                0.67        0.84         0.83        1.04
VDD worst drop (% of 0.63 V)       0.107       0.134        0.132       0.165
VSS worst drop (mV)                0.72        0.90         0.77        0.97
VSS worst drop (% of 0.63 V)       0.114       0.142        0.123       0.153
limit (% of 0.63 V)                2.4         3.0          2.4         3.0
=================================  ==========  ===========  ==========  ===========

The clock nets take 0.30 mW of the cell power at two points and 0.49 mW at
four, where the SLVT tree buffers add leakage. The macros take about a fifth
of the total at two points and 18% at four. At four points the worst VDD
drop lies at a clock leaf buffer at (197.0, 124.5) um, near the tone tables,
and the worst VSS drop at (165.3, 79.4) um. Before the clock tree each group
gate drives its whole group alone, which puts its clock current in one
place. The clock tree spreads that current over its buffers, so the shift
drop must be judged on the routed database.

7 Share of the limit
====================

The module's grid, package and bumps drop their own share of the supply,
and that drop adds to the block's. The module's share of the limit is
therefore what the block leaves of 2.4% at the power itself. The following
table gives it for both sizes, from the figures of sections 3 and 6.

====================  ======  ====  =============  =============  ==============
Case                  Corner  Rail  Block at 2     Block at 4     Left at 2 / 4
                                    (% of supply)  (% of supply)  (% of supply)
====================  ======  ====  =============  =============  ==============
workload              TT      VDD   1.72           2.11           0.68 / 0.29
workload              TT      VSS   2.05           2.11           0.35 / 0.29
shift, random fill    SS      VDD   0.107          0.132          2.29 / 2.27
shift, random fill    SS      VSS   0.114          0.123          2.29 / 2.28
====================  ======  ====  =============  =============  ==============

The workload leaves the module 15% of the limit on VSS at two points and
12% on either rail at four. Both workload figures rest on the
specification's macro power, so they are estimates.

8 Running the check
===================

The check runs in the layout tool on the flow's database (or on a DEF with
the kit's LEFs) and reads these environment variables.

=====================  ==========================================  ==================================
Variable               Meaning                                     Default
=====================  ==========================================  ==================================
``IR_LAYOUT``          database (``.odb``) or DEF of the layout    required
``IR_SPEF``            extracted parasitics                        estimated from placement
``IR_SDC``             shift constraints                           ``constraints/dmttx_shift.sdc``
``IR_REPORT_DIR``      folder of the reports                       ``build/ir``
=====================  ==========================================  ==================================

It writes ``ir_shift.rpt`` with the table of section 6, the power report,
the source files and a voltage file per rail and power. It fails when a rail
drops more than 3% at 1.25 times the power, when the drop does not scale
with the power, when the design has other than 14 macros or lacks its clock
multiplexers and gates, or when the analysis writes no voltages. As its
self-test it solves VDD again at 100 times the power, which must exceed the
limit. In run signoff-05 that read 10.0% and in run signoff-10 13.2%, and
the check reported it as caught both times.

9 Workload power of revision B
==============================

Revision B gates the clock of each register-file port with the port's
registered request, and the clock of the address, data and mask registers
in each wrapper with the unregistered request. This section derives the
workload power that follows from the release 1.4 base layouts, run
signoff-16 (two points) and run signoff-17 (four points), both from commit
3d6bbba. The window is 4003 to 5663 ns at two points and 3601 to 4413 ns at
four. Every figure rests on the kit's register-file Liberty and the
specification's macro figure, so all are estimates. No run of revision B
has been made, and its sign-off run gives the measured figure.

9.1 Release 1.4 by group
------------------------

The sign-off command writes each instance's internal, switching and leakage
power into the instance table of its power run, and adds the
specification's figure to each macro (1.2 mW for a bank, 1.5 mW for a tone
table). The groups below take registers and clock cells as the command's
own clock report lists them, and their sums give the command's macro,
clock, sequential and combinational figures to within 1 uW. A macro's
clock pin figure is the pin's toggle rate in the run's activity times
1.345 pJ. The rest of the macro's internal power lies on its enable pins.
It equals the toggles of ``ren_in`` and ``wen_in`` at 0.013 pJ, because the
power engine charges no energy to the address, data and mask buses of these
models. Bank request registers are ``rd_en_q``, ``rd_addr_q``, ``wr_en_q``,
``wr_addr_q``, ``wr_data_q`` and ``wr_mask_q`` of the fourteen wrappers
(142 flops a bank, 144 a tone table). Bank read data registers are the bits
of ``rd_data`` that synthesis kept (56 a bank, 60 a tone table). Hold
buffers are the cells that the router's hold repair inserted. The following
table gives the breakdown.

====================================  =====  ===========  =====  ===========
Group                                 Cells  2 points     Cells  4 points
                                             (mW)                (mW)
====================================  =====  ===========  =====  ===========
macro clock pins                      14     79.31        14     79.31
macro enable pins                     14     0.33         14     0.02
macro read data nets                  14     0.10         14     0.24
macro leakage                         14     1.81         14     1.81
macro figure of the specification     14     17.40        14     17.40
**macros**                                   **98.94**           **98.77**
clock tree, root muxes and gates      981    7.00         777    8.03
macro clock leaf buffers              16     0.49         16     0.49
**clock network**                            **7.48**            **8.52**
bank request registers                1992   2.74         1992   3.09
bank read data registers              792    1.51         792    1.83
other registers                       7622   14.31        9621   21.35
**registers**                                **18.56**           **26.26**
combinational logic                          15.81               23.59
hold buffers                          5602   0.72         5525   1.19
**combinational**                            **16.53**           **24.78**
**total**                                    **141.51**          **158.33**
====================================  =====  ===========  =====  ===========

Leakage of the cells is 0.11 mW at two points and 0.10 mW at four. A macro
clock pin on the core clock toggles 2.252 times a ns, on every edge, which
is 3.03 mW a port. A tone-table write port on the register clock takes
0.27 mW.

9.2 Use of the macro ports
--------------------------

The workload was run again on the release 1.4 RTL in the simulator, with a
counting module bound into both wrappers. It counts, for each port, the
clock edges in the window at which the port's enable (``macro_ren`` or
``macro_wen``) is high ahead of the edge, which are the edges that a port
gate passes. The runs printed the same latency, symbol rate and cycle count
as the sign-off runs, and each count agrees within one cycle with the duty
of the pin in the sign-off run's activity. The testbench rounds the core
half period to its 1 ps precision, so the core clock runs at 0.888 ns and
the window holds 1869 core edges at two points and 915 at four, and 166
and 82 register clock edges. The following table gives the used edges of
each port.

=========  =============  ==============  =============  ==============
Macro      Reads at 2     Writes at 2     Reads at 4     Writes at 4
           (of 1869)      (of 1869)       (of 915)       (of 915)
=========  =============  ==============  =============  ==============
PAIR 0     869            880             850            861
PAIR 1     883            880             863            861
PAIR 2     883            880             863            861
PAIR 3     882            880             863            861
MID 0      882            882             863            863
MID 1      882            883             863            863
MID 2      883            882             863            863
MID 3      883            883             863            863
OUT 0      935            882             915            863
OUT 1      935            881             915            863
OUT 2      935            882             915            863
OUT 3      935            881             915            863
TT0        880            0 (of 166)      861            0 (of 82)
TT1        0              0 (of 166)      0              0 (of 82)
=========  =============  ==============  =============  ==============

At two points a bank is read or written in every other cycle while its
stage runs, 128 of the 136 cycles of a pair, so its ports are used in 47%
of the edges, and the OUT reads in 50%. At four points a stage takes 64 of
the 68 cycles of a pair and each of its four banks is used in every one of
them, so the ports are used in 94% of the edges, and the OUT reads in all.
The workload reads one profile, which lies in TT0, and writes no tone
table.

9.3 Savings and expected power
------------------------------

A port gate removes both edges of every unused cycle, so a port saves
(edges - used) x 2 x 1.345 pJ over the window. A request register keeps
the power of its D input and of its own leakage, and loses its clock pin
energy in every cycle without a load. That energy was found by fitting the
internal power of every scan flop on the core clock in the run against the
toggle rates of its D, QN and SI pins. The constant term is 0.57 fJ a clock
toggle for SDFHx1 in RVT (1.28 uW at the core clock), and it makes up
86% of the internal power of the request registers at two points and 79%
at four. The saving of each of
the 140 gated flops of a bank (142 of a tone table) is that term times the
share of edges without a load, plus the switching power of its output
scaled by the fall in output toggles. The counting module measured that
fall with copies of the registers that load only with their request. The
read address toggles fell to about a third in PAIR and a quarter in MID at
two points, and the write registers' toggles by at most 5%. ``rd_en_q`` and
``wr_en_q`` still load on every edge. The following table gives the
savings and the expected power of revision B.

====================================  ===========  ===========
Item                                  2 points     4 points
                                      (mW)         (mW)
====================================  ===========  ===========
release 1.4 workload power            141.51       158.33
saving, bank ports (24)               38.07        3.52
saving, tone-table read ports (2)     4.63         3.21
saving, tone-table write ports (2)    0.54         0.54
saving, request registers             1.20         0.17
expected workload power               97.07        150.89
goal                                  113.2        142.5
margin to the goal                    16.1         -8.4
====================================  ===========  ===========

At two points revision B is expected to meet its goal with 16.1 mW to
spare. At four points it is expected to miss its goal by 8.4 mW. The bank
ports are used in 95% of the core edges there, so the port gates remove
only the idle 5%, the unused read port of TT1 and the write ports of the
tone tables, 7.27 mW in all. The macro clock pins keep 72.0 mW, and the
specification's macro figure of 17.40 mW is charged whatever the use.

9.4 What the derivation leaves out
----------------------------------

The following items are left out of section 9.3. The first three are
estimated here from the same runs.

=================================================  ===========  ===========
Item                                               2 points     4 points
                                                   (mW)         (mW)
=================================================  ===========  ===========
own power of the 56 new clock gates, at most       +0.09        +0.09
macro leaf buffers replaced by the port gates      -0.32        -0.16
request register clock pins off the leaf nets      -0.24        -0.03
sum of the estimated items                         -0.47        -0.10
=================================================  ===========  ===========

A group gate (ICGx2) takes 1.6 uW at the core clock when it is always
open, which bounds the 52 new gates on the core clock, and the four on the
register clock take about 0.1 uW each. The 16 macro leaf buffers take
0.49 mW, of which 0.36 mW drives the macro clock pins. The port gates take
their place, and each drives one pin, which then toggles only in used
cycles. The request register clock pins (0.48 fF each at 0.7 V) leave the
leaf nets for the nets of the request gates, which toggle only with a load.
The wire of those nets and the change of the rebuilt clock tree are not
estimated.

The other items are not estimated. The activity comes from a run without
cell delays, so glitches are left out. The macros' enable pins toggle as
before, and their address, data and mask pins carry no charge in this
reading of the Liberty, so the macro pin power other than the clocks does
not change. Leakage and the specification's macro figure do not change.
The read data registers still load on every edge. The new synthesis and
layout of revision B, with its hold buffers, threshold voltage mix and the
mute in the RTL, will differ from the release 1.4 layouts in ways that only
its run shows. The estimated items change neither conclusion of
section 9.3.

9.5 Result of revision B
------------------------

The layouts of revision B were signed off in runs signoff-20 (two points)
and signoff-21 (four points). The following table gives the measured
workload power at TT by group against release 1.4 and against the
derivation of section 9.3, in mW. The groups are those of section 9.1;
the port gates and request gates count in the clock network.

=================================  ==========  ==========  ==========  ==========
Group                              1.4, 2 pts  2.0, 2 pts  1.4, 4 pts  2.0, 4 pts
=================================  ==========  ==========  ==========  ==========
macro clock pins                   79.31       36.05       79.31       72.05
macro data pins and output nets    0.43        0.46        0.25        0.28
macro leakage and fixed figure     19.21       19.21       19.21       19.21
clock network                      7.48        7.00        8.52        9.63
bank request registers             2.74        1.56        3.09        2.94
bank read data registers           1.51        1.50        1.83        1.81
other registers                    14.31       13.95       21.35       21.32
combinational logic                15.81       15.20       23.59       23.18
hold buffers                       0.72        0.60        1.19        1.06
total                              141.51      95.53       158.33      151.47
derived in section 9.3             \-          97.07       \-          150.89
goal                               \-          113.2       \-          155.4
=================================  ==========  ==========  ==========  ==========

The macro clock pins took 36.05 mW at two points and 72.05 mW at four,
within 0.1 mW of the derivation. The clock network rose by 1.1 mW at four
points, where the port gates pass almost every edge and add their own
power to that of the tree. The other groups moved with the new synthesis
and layout. The workload drop fell from 2.06% to 1.35% at two points and
from 2.12% to 2.03% at four (integration notes, section 4).


10 Power and drop of the 1.25 GHz grade
=======================================

The grade dmttx4_1250 runs the four-point build's schedule at 800 ps, so
its workload covers the same cycles in 0.9 of the time. This section
derives its power and drop before its layout, from run signoff-21 (dmttx4
at release 2.0); section 10.3 gives the result.

10.1 Derivation
---------------

The specification's macro figure (17.40 mW) and the macros' leakage
(1.81 mW) do not depend on the clock. Every other group of section 9.5 is
energy a cycle, which the grade spends 888.8 / 800 = 1.111 times as often.
Cell leakage at TT was 0.05 mW.

=================================  ==========  ==============
Group                              2.0, 4 pts  grade, derived
                                   (mW)        (mW)
=================================  ==========  ==============
macro clock pins                   72.05       80.05
macro data pins and output nets    0.28        0.31
macro leakage and fixed figure     19.21       19.21
clock network                      9.63        10.70
bank request registers             2.94        3.27
bank read data registers           1.81        2.01
other registers                    21.32       23.69
combinational logic                23.18       25.75
hold buffers                       1.06        1.18
total                              151.47      166.17
=================================  ==========  ==============

Scaled as a whole, 151.47 mW at 9 GS/s is 168.3 mW at 10 GS/s; the fixed
macro figure brings that to 166.2 mW. The grade's layout adds to it:

- Lower thresholds. In the kit's TT Liberty an SLVT inverter leaks ten
  times what an LVT one does and a hundred times an RVT one. The cells of
  release 2.0 leaked 0.05 mW at TT, 69% of them RVT, 28% LVT and 2.9%
  SLVT. With 20% SLVT they would leak about 0.2 mW.
- Sizing and hold buffers. Larger cells on the critical classes load their
  drivers more. If the switching power of the combinational logic and the
  hold buffers grew by a fifth, that would add about 5.4 mW.

The derived figure is therefore 166 to 172 mW, within the goal of 176.7 mW
(168.3 mW plus 5%).

10.2 Drop and grid
------------------

Static drop is linear in current, and the grade draws its extra power from
the same cells and macros in the same places, so its drop scales with its
power. In run signoff-21 the workload drop was 1.73% on VDD and 2.03% on
VSS at 151.47 mW. At 172 mW that is 1.96% and 2.31%; at the goal's
176.7 mW, 2.02% and 2.37%. The figure that decides the grid is the power at
which VSS reaches the limit of 2.4%: 151.47 x 2.4 / 2.03 = 179.1 mW. The
grade keeps the grid of dmttx4 as long as its power stays under that. Its
margin on VSS is small, 0.03 to 0.09 points by this derivation, so the
sign-off run's figure decides, and a figure over 2.4% would call for a
denser grid, which the plan does not expect. The shift
workload runs on ``scan_clk`` at 5 ns in both builds, so its drop does not
change.

10.3 Result
-----------

The grade was signed off in run signoff-22. The following table gives its
workload power at TT by group (``scripts/power_breakdown.py`` on the run's
instance table) against the derivation of section 10.1 and against dmttx4
of release 2.0, in mW. The macro group's internal power is that of its
clock and enable pins.

=======================================  ==========  ==============  ==========
Group                                    2.0, 4 pts  grade, derived  grade
=======================================  ==========  ==============  ==========
macro internal (clock and enable pins)   72.06       80.05           79.96
macro output nets                        0.26        0.31            0.28
macro leakage and fixed figure           19.20       19.21           19.20
clock network                            9.63        10.70           10.05
bank request registers                   2.94        3.27            3.25
bank read data registers                 1.81        2.01            2.01
other registers                          21.32       23.69           23.71
combinational logic                      23.18       25.75           27.37
hold buffers                             1.06        1.18            1.42
total                                    151.47      166.17          167.24
=======================================  ==========  ==============  ==========

The grade draws 167.2 mW against the goal of 176.7 mW. Lower thresholds
and sizing added 1.6 mW to the combinational logic and 0.2 mW to the hold
buffers beyond the frequency, and the cells leak 1.92 mW at TT with the
macros, against 1.86 mW. The clock network came 0.65 mW under its scaled
figure, with fewer tree buffers (848 against 858).

The workload drop is 2.14% on VDD and 2.38% on VSS, against 2.4%. It rose
more than the power: the derivation of section 10.2 gave 2.24% on VSS at
167.2 mW. The worst node moved from the bank ``g_mid[2]`` at (50.0,
67.9) um in release 2.0 to a leaf buffer of the core tree at (43.2, 42.7)
um, which clocks the port and request gates of the OUT banks, so the extra
current did not spread as the total power did (review finding F48). The
grade therefore meets the limit with 0.02 points to spare on VSS and leaves
the module almost none of the specification's budget, against 0.37 points
for dmttx4 (integration notes, section 12). No grid change was tried, since
the grid is shared with dmttx and dmttx4 and any change to it for the grade
alone would take the grade's layout away from theirs. The shift drop does
not change with the core clock.

11 Power and drop of the compact build
======================================

The compact build dmttx4_c is dmttx4 in an outline of 200 x 125 um
(floorplan document, section 7). This section derives its power and drop
before its layout, from run signoff-21 (dmttx4 at release 2.0) and the bump
study of run ir-03 (integration notes, section 9.3); section 11.5 gives the
result.

11.1 Bumps
----------

The die is four bump pitches wide, so the plan centres the four bump
columns on it: centres at (25 + 50i, 12.5 + 50j) um from the lower-left
corner, VDD where i + j is even, four columns and three rows, six bumps on
each rail. Every pad lies on the die (the last column's pad ends 17 um from
the east edge, the top row's 4.5 um from the north edge), and a lane at
200 um in an abutted row continues the checkerboard with the same rails
at the same places.

======  ========  ========  =========  =========
y (um)  x = 25    x = 75    x = 125    x = 175
======  ========  ========  =========  =========
112.5   VDD       VSS       VDD        VSS
62.5    VSS       VDD       VSS        VDD
12.5    VDD       VSS       VDD        VSS
======  ========  ========  =========  =========

Against dmttx4's bumps, this is the array shifted 12.5 um east. The worst
VSS node of dmttx4 (run signoff-21) lies at the bank ``g_mid[2]``, at
(50.0, 67.9) um; the nearest bump on dmttx4 is VDD at (62.5, 62.5) um and
the nearest VSS bump (12.5, 62.5) um is 37.9 um away. On the compact die
the middle bank row stands at y = 49.7 to 77.7 um and ``g_mid[2]`` at
x = 45.8 to 54.2 um, so its nearest VSS bump is (25, 62.5) um, about 25 um
away, and its nearest VDD bump is (75, 62.5) um. The outer banks of that row
keep one rail far away: ``g_mid[0]`` is 51.8 um from its nearest VDD bump and
``g_mid[3]`` 41.4 um from its nearest VSS bump (review finding F54).

11.2 Power
----------

The compact build has dmttx4's cells and macros, so the groups of
section 9.5 keep their energy a cycle. Only the wire load changes: nets are
up to 6% shorter where they cross the die and unchanged inside a unit. Of
dmttx4's 151.47 mW, the clock network (9.63 mW), the other registers'
outputs and the combinational logic (44.5 mW) carry wire capacitance, about
a third of it on long nets; 6% less of that is about 1 mW. The derived
figure is 150 to 152 mW, against the goal of 156.0 mW (151.5 mW plus 3%).
Denser placement may add repair buffers, which release 2.0 kept at 4.0% of
the cell area; a doubling of those would add about 1 mW.

11.3 Drop and grid
------------------

Static drop is linear in current. The same six bumps a rail feed the same
current, so each bump carries what it did on dmttx4; the current density
rises by 12.5%, but the distance from the die's far edges to the nearest
bump row falls (the east edge lies 25 um beyond the last column, against
37.1 um for dmttx4's array shifted 12.5 um east, and the north edge 12.5 um
beyond the top row, against 20.1 um). Run ir-03 gives dmttx4's drop with
its bumps shifted 12.5 um east as 0.906 times nominal on VDD and 1.085
times on VSS. Applied to signoff-21:

=============  ==============  ===============================  =========
Rail           dmttx4          dmttx4's array 12.5 um east      Limit
               (signoff-21)    (estimate for dmttx4_c)
=============  ==============  ===============================  =========
VDD            1.73%           1.57%                            2.4%
VSS            2.03%           2.20%                            2.4%
=============  ==============  ===============================  =========

The estimate leaves out the smaller die, which shortens the far edges'
paths, and the higher density, which concentrates the same current; the
plan takes it as within 0.1 point either way. The review of the plan
(finding F54) showed that this bound was not earned: relative to the
tables the bumps move about 25 um east, whose ir-03 ratio gives 2.65% on
VSS, and the release 2.0 family's ratios at 12.5 um east raise VDD where
ir-03's lower it (1.88% against 1.57%). The compact build's own sign-off
decides (section 11.5). The figure that decides the
grid is the power at which VSS would reach 2.4%: 151.5 x 2.4 / 2.20 =
165 mW. The derived 150 to 152 mW, and the goal of 156.0 mW (2.27% by the
same ratio), lie below it, so the grid of section 5 stays: the same straps
on M5 to M9 at the same pitches and offsets from the die corner, with the
bump origin moved. The shift drop does not depend on the outline beyond
the same bump effect and was 0.17% on dmttx4.

11.4 The 1.25 GHz grade in the compact outline
----------------------------------------------

This is an estimate without a layout. The grade draws 167.2 mW (run
signoff-22). With the compact bumps and grid, the VSS estimate of 2.20% at
151.5 mW becomes 2.20 x 167.2 / 151.5 = 2.43%, over the limit of 2.4% by
the estimate's own accuracy, and the grade's VSS drop on its own outline was
already 2.38%, at a worst node that moved into the OUT banks' clock gates
(section 10.3). In timing, the grade closed at +18.9 ps with 12.1% SLVT
cells and 11,548 um2 of cells, 58.1% of dmttx4's free area; in the compact
outline that is 69.0%, at the top of the compact band, and the grade's
worst classes (twiddle multiplier, output scale) needed area to close. The
grade would therefore need a denser grid (M8 and M9 straps wider or closer,
which changes the grid shared with the other builds) and another round of
timing at higher density. The plan does not take it into the compact
outline in this release.

11.5 Result
-----------

The compact build was signed off in run signoff-23. The following table
gives its workload power at TT by group (``scripts/power_breakdown.py`` on
the run's instance table) against dmttx4 of release 2.0 (run signoff-21),
in mW.

=======================================  ==========  ==========
Group                                    dmttx4      dmttx4_c
=======================================  ==========  ==========
macro internal (clock and enable pins)   72.06       72.06
macro output nets                        0.26        0.30
macro leakage and fixed figure           19.20       19.20
clock network                            9.63        9.05
bank request registers                   2.94        2.94
bank read data registers                 1.81        1.84
other registers                          21.32       21.25
combinational logic                      23.18       23.43
hold buffers                             1.06        1.08
total                                    151.47      151.15
=======================================  ==========  ==========

The compact build draws 151.1 mW against the goal of 156.0 mW and the
derived 150 to 152 mW. The clock network saves 0.58 mW on the shorter
trunk and branches, and the combinational logic and hold buffers add
0.27 mW at the higher density.

The workload drop is 1.76% on VDD and 2.19% on VSS, within 2.4%. The plan's
VSS estimate (2.20%) was right within 0.01 point, its VDD estimate (1.57%)
0.19 point low, as finding F54 foresaw. The worst nodes are core tree
buffers in the bank block's west half, at (22.7, 55.9) um on VDD and (43.2,
32.4) um on VSS. The block leaves the module 0.64 points on VDD and 0.21 on
VSS, against 0.67 and 0.37 for dmttx4. The shift drop at 1.25 times the
power is 0.141% on VDD and 0.159% on VSS. The grid of section 5 stayed.

The bump study (``make POINTS=4 OUTLINE=c ir_bumps``) solved the drop with
the compact bump array shifted. Its own solve reads 1.20 times sign-off on
VDD and 0.99 times on VSS at the nominal bumps, so each case is given as
its ratio to the nominal solve applied to the sign-off figure. The
following table gives the result, an estimate against the limit of 2.4%.

=================================  ============  ============  ============
Bump array shifted by              Bumps a rail  VDD (%)       VSS (%)
=================================  ============  ============  ============
none (as built)                    6             1.76          2.19
12.5 um east                       6             2.15          2.70
25 um east                         5 and 4       2.81          3.62
37.5 um east                       6             1.63          2.20
50 um east (rails swapped)         6             1.74          2.29
12.5 um north                      4             3.27          2.78
12.5 um north, cut pads connected  6             1.80          2.71
25 um north                        4             2.69          3.41
12.5 um east and north             4             3.91          3.34
25 um east and north               3             4.10          4.90
=================================  ============  ============  ============

The bumps as built, the array one pitch east with the rails swapped, and a
shift of 37.5 um east (12.5 um west of the next column, rails swapped) keep
the drop within the limit. A shift of 12.5 um east or north does not: the
outer bank columns then lose the bump of one rail. The grid was not
changed, since the as-built array meets the limit with 0.21 points on VSS
and, in an abutted row, every lane sees that array (integration notes,
section 14).
