.. ============================================================================
.. ir-02.rst    workload drop with the module's bumps shifted
.. ============================================================================

==============================================
ir-02: workload drop with the bumps shifted
==============================================

1 Run
=====

The power grid of dmttx is fed only at the module's bumps, which the block
expects at (12.5 + 50i, 12.5 + 50j) um from its lower-left corner (floorplan
document, section 5.3). ir-02 asks how the workload drop changes when the
module places its bump array elsewhere relative to the block.
``scripts/ir_bumps.tcl`` ran in the router with 4 threads on a copy of the
routed database and SPEF of run signoff-04 (``POINTS`` = 2, die 193.968 x
121.230 um), with the instance power report of that sign-off run. It took
12 s for 19 solves.

Each instance takes its total power from the sign-off report, and each macro
also takes the specification's figure (1.2 mW for a bank, 1.5 mW for a tone
table). The table adds up to 139.99 mW, the figure that sign-off reported.
Each bump is an ideal source over a 16 um pad on the M9 straps of its net,
at 0.7 V (typical corner) for VDD and 0 V for VSS. M8 and M9 are taken at
0.401 ohm a square, the figure in the sign-off command's notes and the
platform's own for M7. M1 to M7 and every via take the platform's values.
The whole bump array is shifted, so bumps of negative index can enter the
die. A bump counts when its centre lies over the die, and it feeds the
straps under the part of its pad that does. One case also counts the pads
that the north edge cuts.

2 Nominal bumps against sign-off
================================

With the bumps at their nominal places the study reads more than sign-off,
as the following table shows.

====  ================  ================  =====  ==========================================
Rail  Sign-off          ir-02             Ratio  Worst, sign-off and ir-02
====  ================  ================  =====  ==========================================
VDD   1.849%, 12.9 mV   2.308%, 16.2 mV   1.248  clock buffer at (26.7, 68.9), ``g_tt[1]``
VSS   2.049%, 14.3 mV   2.197%, 15.4 mV   1.072  ``g_mid[2]`` in both
====  ================  ================  =====  ==========================================

The study is not a second sign-off of the drop, and the difference, which
is largest at the macros, was not traced further. The resistances below M7
and the way each macro's current is spread over its pins are the likely
places, and neither is known to the study. The shifted cases are therefore
given as ratios to the nominal case, and an estimate of the sign-off figure
is that ratio times sign-off's drop.

The ratios depend little on the top metal. Solved again by a copy of the
script with M8 and M9 at 0.346 ohm a square, near the flow's own values,
the ratios of the cases x+25 and xy+25 moved by 0.06 at most, and the
nominal VDD drop came to 1.17 times sign-off's.

3 Shifted bumps
===============

The following table gives the worst drop of each rail from the study's own
solve, in mV and in % of 0.7 V.

============================  =====  =========  =========  =========  =========
Case (shift in x, y, um)      Bumps  VDD (mV)   VDD (%)    VSS (mV)   VSS (%)
============================  =====  =========  =========  =========  =========
nominal (0, 0)                6      16.16      2.308      15.38      2.197
x+12.5 (12.5, 0)              6      15.69      2.241      15.79      2.256
x+25 (25, 0)                  6      18.89      2.699      19.30      2.758
y+12.5 (0, 12.5)              4      22.78      3.254      19.99      2.856
y+12.5, cut pads (0, 12.5)    6      14.85      2.121      17.38      2.483
y+25 (0, 25)                  4      18.85      2.693      21.29      3.041
xy+12.5 (12.5, 12.5)          4      27.10      3.871      19.99      2.855
xy+25 (25, 25)                4      27.90      3.985      29.45      4.207
x+50, rails swapped (50, 0)   6      14.00      2.000      15.89      2.270
============================  =====  =========  =========  =========  =========

The next table gives each case relative to the nominal one, the estimate of
the sign-off figure against the limit of 2.4%, and where the worst drop lies.

============================  =========  =========  ==========  ==========  ============================
Case                          VDD ratio  VSS ratio  VDD est.    VSS est.    Worst, VDD and VSS
============================  =========  =========  ==========  ==========  ============================
nominal                       1.000      1.000      1.85%       2.05%       ``g_tt[1]``, ``g_mid[2]``
x+12.5                        0.971      1.026      1.80%       2.10%       clock buffer, ``g_out[0]``
x+25                          1.170      1.255      2.16%       2.57%       ``g_mid[0]``, ``g_out[0]``
y+12.5                        1.410      1.300      2.61%       2.66%       ``g_pair[0]``, ``g_tt[1]``
y+12.5, cut pads              0.919      1.130      1.70%       2.32%       clock buffer, ``g_out[0]``
y+25                          1.167      1.384      2.16%       2.84%       ``g_pair[0]``, ``g_out[0]``
xy+12.5                       1.677      1.299      3.10%       2.66%       ``g_pair[0]``, ``g_out[0]``
xy+25                         1.727      1.914      3.19%       3.92%       ``g_pair[0]``, ``g_out[0]``
x+50, rails swapped           0.867      1.033      1.60%       2.12%       clock buffer, ``g_mid[0]``
============================  =========  =========  ==========  ==========  ============================

A shift of 12.5 um in x changes the drop by 3% at most. A shift of one
pitch in x, which swaps the rails at every bump, lowers the VDD drop by 13%
and raises the VSS drop by 3%. Both stay within the limit. A shift of 25 um
in x keeps six bumps on each rail, but takes the VSS bumps further from the
south-west bank ``g_out[0]`` and raises VSS to an estimated 2.57%. Both
shifts in y move the north row beyond the die's edge at 121.23 um, so each
rail keeps four bumps and both rails exceed the limit. Where the module
feeds the block's straps under the 4.2 um of each cut pad that still lies
over the die, the y+12.5 case recovers to 2.32% on VSS. The diagonal shifts
combine both losses, and xy+25 reads an estimated 3.92% on VSS.

The twelve banks in the west draw 89 mW of the 140 mW. The worst drop lies
among them, at a bank or at a clock buffer beside them, in every case but
two. Those are VDD at the nominal place and VSS at y+12.5, where it lies at
the tone table ``g_tt[1]`` in the north-east corner.

4 Checks of the study
=====================

The script stops with a FAIL line and exit 1 when an input is missing, the
power table is malformed or does not add up to sign-off's power within 1%,
an instance of the layout has no power, the nominal bumps differ from the
flow's twelve, a solve writes no voltage file or no drop, or the nominal VDD
drop does not double at twice the power. That last check read 2.000. Given
the first 100,000 lines of the power table, it failed as follows.

.. code-block:: text

   IR-BUMPS FAIL: power table adds up to 9.67 mW, sign-off reported 139.99 mW

5 Not checked
=============

The ratio of 1.25 between the study and sign-off on VDD at the nominal place
is not explained, and the estimates rest on the ratios alone. The bumps are
ideal sources, so the resistance of the bumps, the module's wiring and the
package is left out. Shifts were run in the positive direction only, with
one case counting cut pads, and no rotation or mirror of the block was run.
Scan shift, whose drop is under a tenth of the workload's, was not run with
shifted bumps. The sign-off command was not run on any shifted case.
The macro power rests on the kit's register file models, so every figure
here is an estimate.

6 Repeat on the database of signoff-05
======================================

``make ir_bumps`` ran again on the routed database of run signoff-05
(commit cd255a2), with that run's power (139.9 mW). The nominal case read
1.33 (VDD) and 1.07 (VSS) times sign-off's drop. The following table gives
the estimates. No case moved across the limit.

============================  =========  =========  ==========  ==========
Case                          VDD ratio  VSS ratio  VDD est.    VSS est.
============================  =========  =========  ==========  ==========
nominal                       1.000      1.000      1.72%       2.05%
x+12.5                        0.962      1.025      1.66%       2.10%
x+25                          1.180      1.250      2.03%       2.56%
y+12.5                        1.430      1.285      2.46%       2.64%
y+12.5, cut pads              0.921      1.119      1.58%       2.30%
y+25                          1.185      1.372      2.04%       2.81%
xy+12.5                       1.701      1.288      2.93%       2.64%
xy+25                         1.750      1.901      3.01%       3.90%
x+50, rails swapped           0.871      1.033      1.50%       2.12%
============================  =========  =========  ==========  ==========
