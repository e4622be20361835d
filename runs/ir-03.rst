.. ============================================================================
.. ir-03.rst    dmttx4 workload drop with the module's bumps shifted
.. ============================================================================

====================================================
ir-03: dmttx4 workload drop with the bumps shifted
====================================================

1 Run
=====

``make POINTS=4 THREADS=8 ir_bumps`` ran in the clone of release 1.1 on the
four-point routed database and SPEF and on the instance power of its
sign-off run, which equal those of run signoff-10. The study is the one of
run ir-02, made for the derivative dmttx4 (die 212.112 x 132.570 um, bumps
at (12.5 + 50i, 12.5 + 50j) um). It took 26 s.

2 Result
========

Its own solve reads above sign-off's at the nominal bumps, as at two
points, so each case is given as a ratio to the nominal one and as that
ratio applied to sign-off's drop, which is an estimate against the limit of
2.4%.

.. code-block:: text

   rail   sign-off %    this %    ratio  sign-off worst at (um)
   VDD         2.115     2.822    1.334  g_tt[1].u_bank.u_macro (206.464, 114.144)
   VSS         2.108     2.391    1.134  g_mid[2].u_bank.u_macro (50.026, 67.92)

==============================  =====  =========  =========  ==========  ==========
Case (shift in x, y, um)        Bumps  VDD ratio  VSS ratio  VDD est.    VSS est.
==============================  =====  =========  =========  ==========  ==========
nominal (0, 0)                  6      1.000      1.000      2.12%       2.11%
x+12.5 (12.5, 0)                6      0.905      1.085      1.92%       2.29%
x+25 (25, 0)                    6      0.981      1.303      2.08%       2.75%
y+12.5 (0, 12.5)                6      0.928      0.993      1.96%       2.09%
y+12.5, cut pads (0, 12.5)      8, 7   0.789      0.992      1.67%       2.09%
y+25 (0, 25)                    4      1.094      1.306      2.31%       2.75%
xy+12.5 (12.5, 12.5)            6      0.864      1.050      1.83%       2.21%
xy+25 (25, 25)                  4      1.578      1.594      3.34%       3.36%
x+50, rails swapped (50, 0)     6      0.758      1.078      1.60%       2.27%
==============================  =====  =========  =========  ==========  ==========

Unlike the block, whose north row of bumps leaves its 121.2 um die at any
shift north, the derivative's 132.6 um die keeps all three rows at a shift
of 12.5 um north, so that shift holds. A shift of 12.5 um in either or both
directions, and a whole pitch east, stay within the limit. A shift of 25 um
east takes the VSS bumps away from the north-west bank ``g_pair[0]`` and
reads an estimated 2.75%, and 25 um north leaves four bumps a rail and reads
the same. The worst drop lies at the banks in the west or at the tone table
``g_tt[1]`` in the north-east corner in every case.

3 Not checked
=============

The study is not a second sign-off of the drop. Its nominal figures lie
13% (VSS) and 33% (VDD) above sign-off's, and that difference was not
traced, as in ir-02.
