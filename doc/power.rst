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
