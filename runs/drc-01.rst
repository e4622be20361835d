.. ============================================================================
.. drc-01.rst    M4 width and spacing at the macro pins
.. ============================================================================

==============================================
drc-01: M4 markers at the register file pins
==============================================

1 Runs
======

Sign-off on route-08 failed its DRC deck on two M4 rules, and both lie at
the register file pins. drc-01 streamed the routed DEF of route-08 again with
the changed GDS merge and ran ``signoff run --only drc`` on it with the
default draw of windows and with seeds 1 and 2, and ``--only lvs`` once. The
database, DEF and timing of route-08 are unchanged. Each run samples 52 of
the die's 260 windows, so the deck was also run by hand on strips of 1.2 um
across the pin edge of all 14 macros, with pin shapes counted as metal as
sign-off counts them. The marker counts below count both edges of a gap.

2 Bare pins (M4.W.5)
====================

The kit has no layout for the register files, so the merge draws each macro
cell from its LEF, with the outline, the pins on M4 and the labels. Every
pin is a 24 nm square. Where a wire lands, the pin merges with the wire's M4
and is wide enough, but the unread outputs carry no wire:

.. code-block:: text

   fail rule/M4.W.5: 32 of 'Min. horizontal width of M4 : 44nm' at (70.57, 86.08) ...

These are ``rdata_out`` 56 to 63 of every 64x64 bank and 60 to 63 of each
table. Each of them sits alone on a net of one pin in the DEF, and the
strips found the marker on all 104.

The merge now leaves out the pin shape and label of every macro pin that
sits alone on its net in every instance of the macro. The module top merges
the macros' own layouts over these cells and gets the pins from there. A pin
left unconnected in only some instances would keep its shape, and the merge
prints it. The merge log reads:

.. code-block:: text

   merge_gds: fakeregfile_128x64 has no layout and keeps its outline and pins, less 4 unconnected pins (4 shapes)
   merge_gds: fakeregfile_64x64 has no layout and keeps its outline and pins, less 8 unconnected pins (8 shapes)

3 Pins beside the table stripes (M4.S.2)
========================================

The 128x64 LEF draws its signal pins at x = 0 to 0.024 um and its VDD and
VSS stripes from x = 0.048 um, so 52 pins lie 24 nm from a stripe of the
same macro, for example:

.. code-block:: text

   PIN wmask_in[6]   RECT 0.000 22.704 0.024 22.728
   PIN VDD           RECT 0.048 22.656 8.312 22.752

The markers sit on the pin's east edge and the stripe's west edge
(x = 184.164 and 184.188 um at TT1). The router's landing on such a pin is a
via from M5 with an M4 pad from x = 184.080 to 184.164 um, which ends at the
pin edge and adds no edge to the gap. The deck, run on the 128x64 cell alone
with nothing routed to it, gives the same 104 marker edges at the 52 pins.
The strips also found it at the bare ``rdata_out[61]`` of both tables before
the change. No pin access, wire width or blockage can widen the gap, because
both of its edges belong to the macro's abstract. This rule still fails.

4 Results
=========

The following table gives the markers of the two rules before and after the
change. Sign-off figures come from the sampled windows, and the strip
figures cover every macro pin edge.

=====================================  ==============  ==============
Figure                                 route-08        drc-01
=====================================  ==============  ==============
sign-off M4.W.5, default draw          32              0
sign-off M4.S.2, default draw          26              26
sign-off M4.S.2, seed 1                not run         54
sign-off M4.S.2, seed 2                not run         110
sign-off M4.W.5, seeds 1 and 2         not run         0
strips M4.W.5, all 14 macros           208             0
strips M4.S.2, TT0 and TT1             208             204
other rules judged by sign-off         none            none
lvs                                    pass            pass
=====================================  ==============  ==============

5 Not checked
=============

Only drc and lvs were run on the new GDS. The markers of the rules that
stock blocks also break were not reviewed. The flow was not run again, since
the change acts only on the merge of the finished DEF.
