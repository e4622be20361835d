.. ============================================================================
.. route-05.rst    routing runs that closed the layout
.. ============================================================================

==============================================
route-05 to route-08: clean route to GDS
==============================================

1 Runs
======

All four runs used ``POINTS`` = 2 and 8 threads. route-05 to route-07 ran
the flow from the floorplan on the netlist of synth-02 in scratch folders,
and route-08 is the full ``make`` on a fresh synthesis of the committed RTL.
Timing figures of the flow are its own estimates on extracted parasitics,
and sign-off figures come from ``signoff run`` on the run's DEF and GDS.

2 The second tone table's pin edge (route-05, route-06)
=======================================================

route-05 ran the committed floorplan with the two fixes of route-01: macro
lower edges on the 2.16 um grid and rows ending 0.5 um short of each macro.
It repeated route-03, with 303 violations after detailed routing. Every one
of them lay at the pin edge of TT1, none at TT0:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_011126_ inst:g_tt\[1\].u_bank.u_macro
     bbox = (184.5470, 93.0720) - (184.6180, 93.0960) on Layer M4

The two tables differ in one respect. TT0's pin edge (x = 168.156 um) lies
on an M5 track, and TT1's (x = 184.518 um) lies 6 nm west of one. A via
dropped from M5 onto a TT1 pin therefore reaches 5 nm past the pin, towards
the supply stripe that starts 24 nm beyond it. The 128x64 stripes are wide
metal, which asks 72 nm of spacing, so any access that runs past the pin
edge fails. The 64x64 banks keep 72 nm between pins and stripes and are
clean whichever way they are reached. route-04 had put the pin centres on
M5 tracks and was worse for the same reason.

route-06 stepped each table west by whole sites until an M5 track runs
along its pin edge (TT1 at 184.140 um, TT0 at 167.724 um). The violations
fell from 303 to 3, and the ECO stage's reroute left 2:

.. code-block:: text

   violation type: Corner Spacing
     srcs: net:_053553_
     bbox = (86.9950, 12.5190) - (87.0120, 12.5260) on Layer M1

Both lay on the B2 pin of an AOI221x1 in a crowded spot. route-06 went on
through fill, GDS and the views, and sign-off on its DEF failed three
checks:

.. code-block:: text

   fail hold/shift/FF: -0.02352 ns (at least 0), u_regs.u_status_cross.copy_ack$_DFF_P_/QN
        to u_regs.u_status_cross.u_ack_sync.stage[0]$_DFF_P_/D; 66 of 22256 endpoints miss
   fail port_buffers: 12 ports meet logic with no buffer or pad between: reg_addr[10], ...
   fail rules/Corner_Spacing/M1: 2 in routing/violations.txt

3 Test modes, port buffers and the last markers (route-07)
==========================================================

The hold misses were between the register tree and the core tree. In
functional mode these are asynchronous and have no hold check, but in shift
and capture both trees run on ``scan_clk``, and the flow timed functional
mode alone. From the clock tree on, the flow now times a second mode from
the new test constraints, in which both root multiplexers pass ``scan_clk``
and ``scan_en`` stays free, at SS, TT and FF. Shift and capture now source
the same test constraints and hold ``scan_en`` on top. The first attempt
read the test constraints before their scenes were defined, so the mean
clock arrival had no corner, the input budgets lost their clock latency and
hold repair chased misses of up to 317 ps. It was stopped, and the scenes
are now defined first.

The global placement stage now puts a buffer on every port. The ECO stage
now mirrors the cells under any marker that the router leaves and routes
their nets again, for up to three rounds.

route-07 routed with no violation, so the new ECO step had nothing to do.
Sign-off passed every check that was run on it (placement, grid, macros,
electrical, slack, routing, clocks, sdc, constrained and exceptions), with
setup slack +35.0 ps and hold slack +8.1 ps over all modes and corners.

4 Full build (route-08)
=======================

route-08 is ``make`` at ``POINTS`` = 2 with the flow of route-07 and the
RTL as committed at that time. Synthesis gave 50,687 cells. The detailed
router ended with 3 markers on one net (a minimum area on M4 and two dead
ends on M3), which the ECO's reroute of 974 touched nets cleared. The fill
stage's check found no violation. The picture ``final.png`` beside this
record shows the filled layout.

The following table compares the runs. Flow slacks are over all scenes of
the run, after the ECO stage (after routing for route-05).

===========================  =============  =============  =============  =============
Figure                       route-05       route-06       route-07       route-08
===========================  =============  =============  =============  =============
router violations, route     303            3              0              3
router violations, final     not reached    2              0              0
flow setup slack             +15.9 ps       +21.0 ps       +29.5 ps       +20.3 ps
flow hold slack              +8.4 ps        +8.0 ps        +8.2 ps        +7.5 ps
modes timed by the flow      func           func           func, test     func, test
sign-off setup slack         not run        +28.1 ps       +35.0 ps       +25.6 ps
sign-off hold slack          not run        -23.5 ps       +8.1 ps        +7.4 ps
insertion SS / FF            not run        337.7 / 202.6  328.6 / 198.9  326.2 / 196.6
skew SS / FF                 not run        42.6 / 30.3    34.3 / 30.0    33.9 / 23.2
SLVT share                   not run        8.0%           14.8%          9.1%
hold buffers                 not run        5.0%           5.3%           5.1%
cell area (um2)              8,782          8,767.7        8,887.3        8,733.7
===========================  =============  =============  =============  =============

Sign-off on the DEF and GDS of route-08 ran placement, grid, macros,
parasitics, corners, electrical, slack, routing, clocks, sdc, constrained,
exceptions, lvs and drc. All passed but drc, which sampled 52 of the die's
260 windows and failed two rules:

.. code-block:: text

   fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm' at (184.19, 109.12) ...
   fail rule/M4.W.5: 32 of 'Min. horizontal width of M4 : 44nm' at (70.57, 86.08) ...

Both lie in the macros' own abstract shapes. Every M4.S.2 marker is the
24 nm gap between a TT1 pin and the supply stripe in line with it, and it
is found at each of the 52 pins of a 128x64 macro that overlap a stripe,
since the wire onto the pin joins the pin to the design's metal. Every
M4.W.5 marker is a bare 24 nm pin of a 64x64 bank: the read data bits 56 to
63 of each bank and 60 to 63 of each table are unused, so 104 macro outputs
carry no wire. No layout change can widen the gap between a pin and a
stripe of the same macro.

5 Not checked
=============

Power, IR drop, antennas (the kit has no rules), the bench on the netlists,
equivalence and the project's own scan, reset and IR checks were not run on
these layouts. The SRAM timing rests on a typical-only model with a 10%
derate, so every slack that touches a macro is an estimate.
