.. ============================================================================
.. views-05.rst    hand-off views of the layouts with the mute
.. ============================================================================

==================================================
views-05: views of the changed layouts, compared
==================================================

1 Run
=====

``make POINTS=N THREADS=4 ECO=mute metal_eco_views`` ran at both sizes in
the working copy of commit 408a5d3, on the changed layouts of run eco-02.
It runs the view rules of ``flow/backend.mk`` on the change's folder, one
session for each corner and mode as before: GDS, abstract, netlist, chain
file, SPEF at SS, TT and FF, the SDC of each mode, func models at SS, TT
and FF and shift models at SS and FF. The model comparison then timed each
model against flat timing of the changed layout, as runs views-02 to
views-04 did for the layouts before the change.

2 Result
========

The chain file checked 10,302 links at two points, and lists the four used
spare flops as ``used``, on no chain. The comparison gave the following,
against the same comparison on the release 1.3 layouts.

========================================  ===============  ===============
Figure                                    two points       four points
========================================  ===============  ===============
figures compared                          124              124
outside 0.5 ps and 1%, release 1.3        23               17
outside 0.5 ps and 1%, release 1.4        22               17
largest model error apart from insertion  2.3 ps           1.0 ps
========================================  ===============  ===============

The figures outside the bound are the same kinds as before: the insertion
delays, which the models give without the 5% derates, ``reg_req`` hold at TT
and ``scan_in`` in the shift models. At two points the setup of ``scan_in[0]``
at FF moved inside the bound. The change moved the flat figures of the
register port, whose inputs it loads, and the models followed them within
1 ps:

.. code-block:: text

   two points   func ss setup reg_wdata[0]   flat 167.2 -> 180.3   model 167.1 -> 181.1
                func ss hold  reg_wdata[0]   flat  48.6 ->  41.5   model  48.4 ->  41.2
                func ss setup reg_req        flat 675.9 -> 681.7   model 674.3 -> 680.4
   four points  func ss setup reg_req        flat 662.2 -> 675.0   model 663.2 -> 675.0
                func ss hold  reg_wdata[0]   flat  23.8 ->  34.3   model  23.7 ->  34.2

The register port keeps its 4 ns budgets with the margins of the port
checks in runs signoff-18 and signoff-19. Every other figure moved by less
than 1 ps.
