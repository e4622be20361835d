.. ============================================================================
.. cts-01.rst    first clock trees on the placed design
.. ============================================================================

==================================
cts-01 to cts-05: clock trees
==================================

1 Runs
======

The clock tree stage (``flow/cts.tcl``) ran on copies of the detailed
placement database of the ``POINTS`` = 4 build, 12,339 scan flops and 14
macros, with 8 threads. A hook passed the tree builder its skew bound and
kept the trunks on M6 and M7. cts-01 and cts-02 used the placed database of
place-04. cts-03 and cts-04 used a placement rebuilt from the same netlist
with the macro rows moved onto a 2.16 um pitch (section 3). Every figure
below is on placed wires with estimated parasitics, SS and FF loaded
together for repair, and one corner at a time for ``scripts/clock_check.py``.

2 Macro leaves and trunks (cts-01 to cts-02)
============================================

cts-01 met every clock target, but with 9 ps to spare on insertion. The
latest sink was a macro clock pin:

.. code-block:: text

   ss  insertion   341.1 ps at g_pair[0].u_bank.u_macro/wclk
   ss  earliest    291.9 ps at scan_lockup_15/CLK
   ss  skew         49.2 ps

Its path showed three causes. The macro leaf buffer copied the master of
the neighbouring leaf (BUFx8) and drove both 25 fF clock pins with an 87 ps
edge, 32 ps after the pin registers. The clock pin drove 80 um of wire to
the only trunk buffer, which took 23 ps at the pin. The root mux and group
gates had been sized into SLVT by the tree builder. The macro leaves were
made BUFx16f, the first trunk buffer was put at the pin, and the roots and
group gates were held after their move to LVT.

===========  ===============  ==========  ============  ===============
Run          Insertion (SS)   Skew (SS)   Setup (ps)    Repair buffers
===========  ===============  ==========  ============  ===============
cts-01       341.1 ps         49.2 ps     +22.95        5,229, 4.0%
cts-02       325.1 ps         31.4 ps     +23.98        4,266, 3.2%
===========  ===============  ==========  ============  ===============

Hold after repair was +5.3 ps (cts-01) and +5.5 ps (cts-02).

3 Rebuilt placement (cts-03 and cts-04)
=======================================

cts-03 ran the same stage on the placement with the macro rows moved
(route-01 gives the reason). It passed, with less margin on insertion:

===========  ==========  ===============  ==========  ==========  ===========  ==========
Run          Skew bound  Insertion (SS)   Skew (SS)   Stagger     SLVT share   Hold bufs
===========  ==========  ===============  ==========  ==========  ===========  ==========
cts-03       30 ps       347.4 ps         20.9 ps     4.90 ns     12.9%        3.2%
cts-04       50 ps       344.8 ps         27.0 ps     4.87 ns     8.2%         3.0%
===========  ==========  ===============  ==========  ==========  ===========  ==========

In cts-03 the root mux drove its five loads directly, with a 68 ps edge,
where in cts-02 the tree builder had put a buffer after it. Two variants
were tried on this placement and dropped: ICGx4 group gates gave 353.2 ps,
and buffers from BUFx8 to BUFx24 with clusters of 30 gave 348.0 ps. The
skew bound of 50 ps of cts-04 is kept. At FF every run stayed under 215 ps
of insertion and 31 ps of skew.

4 Two points a cycle (cts-05)
=============================

cts-05 ran the stage on the ``POINTS`` = 2 netlist (58,674 cells after the
tree, 9,640 register and macro clock pins on the core tree), placed as for
route-04, with a skew bound of 50 ps. The measurement used the sign-off
constraints of func and shift mode.

==================  ============  ============  ============
Figure              SS            FF            Limit
==================  ============  ============  ============
insertion           330.7 ps      195.5 ps      350 ps
skew                27.4 ps       23.3 ps       80 ps
stagger             4.88 ns       4.93 ns       1.0 ns
SLVT share          13.9%                       32%
hold buffers        3.9%                        10%
==================  ============  ============  ============

Setup after the stage's repair was +16.0 ps and hold +5.3 ps.

5 The measurement against a bad input
=====================================

The database of cts-02 was copied and the loads of the register tree's
group gate 3 were moved onto the register root mux output, which is the
register tree without group gates of review finding R1. The measurement
then failed:

.. code-block:: text

   ss  no group gate: u_regs.u_cfg_cross.send_last_tone[35]$_DFFE_PP_/CLK (gate -)
   ff  ungated scan flops 363, smallest separation 0.0 ps
   stagger           ss           0.000  1000.000  FAIL
   stagger           ff           0.000  1000.000  FAIL
   CLOCK CHECK FAIL

A run without the list of repair buffers ended with ``CANNOT RUN: missing
list of repair buffers`` and ``CLOCK CHECK FAIL``. The limits on insertion,
skew, SLVT share and hold buffers were not driven over by a bad input.

6 Not checked
=============

No figure here comes from extracted parasitics, because no run has routed
the design yet (route-01). The insertion margin of 3 to 5 ps at SS is
within what routing can change.
