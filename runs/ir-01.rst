.. ============================================================================
.. ir-01.rst    static IR drop of the functional workload
.. ============================================================================

==========================================
ir-01: power grid for the west banks
==========================================

1 Runs
======

Sign-off on the layout of route-08 failed its static IR drop on both rails.
ir-01 ran ``make`` at ``POINTS`` = 2 with 8 threads on commit adcf6bd with
the grid of this record, then ``signoff run --only power,ir -j 4`` and
``make ir_shift_check`` on its output, and the layout checks of section 5.
The flow took 5 min 35 s, with the clock tree at 88 s, routing at 52 s and
the ECO at 92 s.

2 Cause
=======

Sign-off on route-08 reported these lines, at 139.25 mW on the typical
corner (0.7 V):

.. code-block:: text

   fail drop/VDD: 8.1946 % (at most 2.4), 57.4 mV at g_pair[0].u_bank.u_macro (17.302, 93.84)
   fail drop/VSS: 6.0083 % (at most 2.4), 42.1 mV at g_out[0].u_bank.u_macro (17.302, 29.04)

Each bank takes its Liberty power (6.2 mW) and the specification's 1.2 mW,
so the twelve banks draw 89 mW, all in the west 80 um of the die. To see
where the drop arose, the grid of the sign-off run was written out as a
resistor netlist and solved again with the run's instance powers and bump
shapes, which gave the same 57.36 mV. The following table gives the mean
drop in mV on each layer above the worst bank.

===========================  =====  =====  =====  =====  =====  =====  ========
Rail and bank                M9     M8     M7     M6     M5     M4     bank pin
===========================  =====  =====  =====  =====  =====  =====  ========
VDD ``g_pair[0]``, route-08  39.7   39.7   none   51.9   53.4   55.5   57.4
VSS ``g_out[0]``, route-08   23.6   23.8   none   36.4   38.1   40.0   42.1
VDD ``g_mid[0]``, ir-01      9.7    9.7    9.8    10.4   10.8   10.9   11.9
VSS ``g_mid[2]``, ir-01      11.5   11.6   11.8   12.5   12.9   13.1   14.3
===========================  =====  =====  =====  =====  =====  =====  ========

Three faults add up. Most of the drop (69% on VDD) lay in M8 and M9. The
bump row at y = 125 um fell 3.8 um beyond the north edge, so each rail had
four bumps, and the straps of 1.6 um at 6.4 um covered a quarter of each
layer for each net. The M7 straps stood every 21.6 um, so none crossed the
first bank column, and the 0.288 um M6 straps carried each bank's current
sideways for 6 to 11 um (12 mV). Each bank had three 0.12 um M5 straps for
each net, each with two V4 cuts of 11.8 ohm on every M4 pin.

3 Fix
=====

Each step below was solved on the route-08 database before the flow was run.

* The bump offset went from 25 to 12.5 um in both directions, so three rows
  of 16 um pads fit on the die and each rail has six bumps. With this alone
  the drop read 5.48% (VDD) and 5.01% (VSS).
* M8 and M9 straps are 2.0 um wide (the kit's widest) at a pitch of 6.0 um,
  and M7 straps of 0.544 um stand every 5.4 um.
* Over each bank, seven pairs of 0.216 um M5 straps at 0.9 um and three
  pairs of M7 straps at 2.7 um form the bank grid. The M5 straps end 2.2 um
  short of the pin edge. The tables keep their three M5 pairs.
* The core M5 pitch went from 5.4 to 2.7 um. With the other steps and
  5.4 um, cells at the end of a pin channel lay 4.4 um along the rails from
  the nearest strap and read 2.58% on VSS.

With every step, a core M7 pitch of 2.7 um in place of 5.4 um read 1.59%
(VDD) and 1.92% (VSS) against 1.70% and 2.04%. That gain did not justify
half of the top signal layer.

4 Results
=========

The following table compares the two runs.

=================================  =================  =================
Figure                             route-08           ir-01
=================================  =================  =================
bumps on each rail                 4                  6
power, typical corner              139.25 mW          139.52 mW
VDD drop                           8.19% (57.4 mV)    1.71% (11.9 mV)
VSS drop                           6.01% (42.1 mV)    2.05% (14.3 mV)
limit at the power itself          2.4%               2.4%
shift drop at 1.25 x, VDD and VSS  not run            0.125%, 0.146%
WNS, TNS                           +20.29 ps, 0       +20.74 ps, 0
worst hold slack                   +7.47 ps           +7.48 ps
global route overflow              0                  2
router violations after the ECO    0                  0
cell area                          8,733.7 um2        8,752.9 um2
=================================  =================  =================

Global routing left two gcells one track over capacity, both in the pin
channel of the fourth bank column (x = 70.1 to 70.7 um), and detailed
routing cleared them. The shift check reported:

.. code-block:: text

   VDD   1.25x        6      0.79     0.125  _090317_ (171.9900, 32.6700)
   VSS   1.25x        6      0.92     0.146  _089305_ (175.8240, 74.5200)

5 Layout checks
===============

``signoff run --only grid,macros,routing,drc`` on the ir-01 layout passed
grid, macros and routing. The deck, run again on a GDS from the current
merge, judged no rule of the grid's layers and failed one rule in two
standard cells:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
        perpendicular to the M1 length' at (131.23, 50.90) in dmttx, (91.99, 97.34) in dmttx

Both lie on the pins of an ``OR2x2`` and an ``OAI21x1``, under rectangular
M1 patches that the router added there, away from the rails. They are left
to the routing work. The deck ran on its default 52 of the 260 windows.

6 Not checked
=============

LVS and sign-off timing were not run on ir-01. The drop is an estimate that
rests on the kit's register file models.
