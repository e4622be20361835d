.. ============================================================================
.. place-01.rst    first placement and the outline derivation
.. ============================================================================

===================================
place-01 to place-05: placement
===================================

1 Outline (place-01)
====================

The first full-design run placed the RTL of the work tree, before the last
units were committed, in an outline sized from an earlier trial. It met
setup within 0.11 ps and routed globally without overflow. Its scan swap
gave 12,339 scan flops and 10,515.5 um2 of cells, from which the outline of
212.112 x 132.570 um was derived (see the floorplan document, section 2).
place-02 ran the same RTL in that outline and met setup with 6.9 ps to spare.

2 Lost slack after the scan stitch (place-03)
=============================================

place-03 ran the committed RTL (2236e81). Global placement met setup with
15.6 ps to spare, but the detailed placement stage ended at -26.4 ps. The
failing register was the only one:

.. code-block:: text

   u_ifft.u_pass2.u_engine.g_rotate[3].u_rotate.rr[28]   slack -26.4 ps
   from u_ifft.u_pass2.u_engine.hold_re[3][0]
   logic 692.0 ps, wire 85.2 ps, 26 um

The stitch adds a net to every scan input, and the detailed placement stage
repaired slew and load after it but not setup. A setup repair was added
before legalisation, and place-04 ended at +21.0 ps with no failing endpoint.

==========  ==========  ==========  ==========
Run         WNS (ps)    TNS (ps)    Cells
==========  ==========  ==========  ==========
place-03    -26.36      -47.98      69,514
place-04    +21.04      0.00        69,476
place-05    +23.07      0.00        70,036
==========  ==========  ==========  ==========

place-05 repeated place-04 on the same RTL after the synthesis script
stopped holding the clock control's hierarchy (synth-01).

3 Worst paths and congestion (place-04)
=======================================

Timing is in func mode at SS with ideal clocks, placement-estimated wires,
5% OCV and 27 ps of setup uncertainty. The target at this stage is -44 ps.
The worst 60 endpoints of ``clk_core`` all end in multipliers, with 21.9 to
29.5 ps of slack, and their delay is mostly logic, as the following table
shows by unit.

====================================================  ==================================
Unit                                                  Endpoints
====================================================  ==================================
radix-16 rotations of both passes (``u_rotate``)      most of the 60, from 21.9 ps
pass-1 W256 twiddle multipliers (``u_cmul``)          from 22.5 ps
output scaling (``u_output.g_scale``)                 from 24.6 ps
mapper tone-table reader (``u_front.u_reader``)       from 29.3 ps
====================================================  ==================================

None of the 224-bit bank buses appears among them, since each crosses in a
cycle of its own. The multipliers will be the first paths to fail once the
clock tree adds skew. In place-02 the worst path ran from the register copy
of ``OUT_GAIN`` to all eight output scaling multipliers, whose 12 bits each
drive some 40 loads. A copy of the gain in each lane would shorten it.

The picture ``place-04.png`` beside this record shows the placed layout of
place-04. Global routing of place-04 ended without overflow. The tightest area, at
119% of what detailed routing fills with ease, is the mouth of the pin
channel east of ``g_mid[3]``, and 1.7% of the die is above 100%. The bank
channels hold the pin registers of four macros each and carry the 224-bit
buses, so they are where routing will be hardest.

4 Not checked
=============

Hold was not repaired at placement, and the worst hold slack (-5.5 ps with
ideal clocks) is left to the clock tree stage. No detailed routing, DRC or
extraction was run. The SRAM timing rests on a typical-only model with a 10%
derate, so every figure here is an estimate.
