.. ============================================================================
.. route-01.rst    first routing attempts of the full design
.. ============================================================================

=========================================
route-01 to route-04: first routing runs
=========================================

1 Macro pins without access (route-01)
======================================

route-01 ran ``flow/route.tcl`` on the database of cts-02. Global routing
and its repair finished (setup +17.6 ps, hold +6.8 ps), but the detailed
router stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_out\[0\].u_bank.u_macro/rdata_out[0]

The router counted 1,456 macro pins without an access point.

The macro pins are 24 nm squares on M4, 0.108 um above the macro's lower
edge. The M4 tracks run every 0.048 um from 0.012 um, so a pin is on a
track only where the macro's lower edge is a multiple of 0.048 um. The
floorplan put the macros on rows (1.08 um plus a multiple of 0.27 um) with
exact placement, and in the following table no macro row met that.

=============  ==============  =====================
Macros         Lower edge      Off the M4 track by
=============  ==============  =====================
OUT            20.520 um       0.024 um
MID            52.380 um       0.012 um
PAIR           84.510 um       0.030 um
TT0, TT1       97.740 um       0.012 um
=============  ==============  =====================

A lower edge that is a multiple of 2.16 um lies both on a row and on the
track grid. Moving the macros sideways onto M5 tracks did not help, and a
bottom routing layer of M2 in place of M1 did not either.

2 Supply rails at the macro edges (route-02)
============================================

route-02 ran on cts-03, whose placement was rebuilt from a scratch copy of
the floorplan script with every macro row on the 2.16 um pitch. Pin access
then succeeded and the detailed router ran its rounds in 18 s, but it ended
with 3,329 violations:

==================  ==========
Violation           Count
==================  ==========
Metal Spacing       2,667
Short               572
Lef58EolKeepOut     76
other               14
==================  ==========

Of these, 3,005 lie on M1 and M2 between the VDD and VSS rails and a
macro, as in this one at the east edge of an OUT bank, its pin side:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VSS inst:g_out\[0\].u_bank.u_macro
     bbox = (21.4820, 21.6000) - (21.4920, 21.6090) on Layer M2

The rows in the pin channel run up to the macro edge, and the follow-pin
rails with them. Extraction then refused the layout for its 69 shorts,
which stopped the stage after the database was written.

3 Rails stopped short of the macros (route-03 and route-04)
===========================================================

route-03 ran on the ``POINTS`` = 2 netlist, placed from a scratch copy of
the floorplan script with the macro rows on the 2.16 um pitch and the rows
cut 0.5 um short of every macro side (the tap cell halo in x, 0 before).
The clock tree stage passed in 17 s and the detailed router ended with 303
violations, against 3,329 in route-02:

==================  ==========
Violation           Count
==================  ==========
Metal Spacing       167
Short               71
Lef58EolKeepOut     60
other               5
==================  ==========

Most of them lie at the pin edges of TT0 and TT1 (117 name a TT macro),
where signal wires on M4 meet the macro's M4 supply stripes, 72 nm inside
its pin edge:

.. code-block:: text

   violation type: Short
     srcs: net:_011080_ net:VSS
     bbox = (184.5660, 86.4480) - (184.5850, 86.4720) on Layer M4

route-04 also put the TT macros' pins on M5 tracks (x on a multiple of
0.432 um). It was worse, with 681 violations, 239 of them at the TT macros,
and was dropped. Extraction refused both layouts for their shorts.

4 Open
======

The macro rows need a lower edge on a multiple of 2.16 um, and the rows in
the pin channels need to stop short of the macro's obstruction. Access to
the TT macros' pins is still open. No run has yet passed detailed routing,
so the ECO, fill, GDS and view stages have run only on a small scratch
design of 13,000 cells and one macro, where each stage completed and the GDS
merge kept the register file macro as its outline and pins.
