.. ============================================================================
.. signoff-11.rst    dmttx4 with SLVT roots and group gates, not kept
.. ============================================================================

=============================================================
signoff-11: dmttx4 with every clock cell in SLVT, not kept
=============================================================

1 Run
=====

Run signoff-10 was found to have SLVT tree buffers but LVT root
multiplexers and core group gates, because the swap ahead of the tree moves
only RVT and SLVT cells, and synthesis maps those cells to LVT. Commit
8bfcef9 moved every clock cell to the trees' threshold voltage, which made
the roots and all eight group gates SLVT at four points (10 cells). ``make
POINTS=4 THREADS=8 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of
that commit. The two-point build moved the same two cells as before, and its
final DEF and SPEF came out byte for byte equal to those of run signoff-08.

2 Result
========

The verdict was the same as that of signoff-10 (SIGNOFF OPEN on coverage
and mutants only, OWN CHECKS PASS). The following table compares the
figures that moved.

==================================  ====================  ====================
Figure                              signoff-10            signoff-11
==================================  ====================  ====================
insertion, SS and FF                314.0, 199.0 ps       299.8, 185.4 ps
core skew, SS and FF                36.6, 27.8 ps         38.5, 23.8 ps
worst setup slack (func, SS)        +29.3 ps              +23.9 ps
SLVT share of cells                 8.6%                  17.2%
hold buffers                        4.4%                  4.2%
power (workload window, TT)         158.0 mW              159.3 mW
static drop, VDD and VSS            2.11%, 2.11%          2.13%, 2.21%
==================================  ====================  ====================

The earlier roots save 14 ps of insertion, but timing repair after the tree
then turned about 6,500 more cells into SLVT, setup lost 5 ps, and the VSS
drop came 0.1% nearer the limit of 2.4%. The flow of signoff-10, with more
margin on setup and drop and 36 ps on insertion, was restored at commit
28ab98a, and the rows of ``runs/signoff.csv`` stay those of signoff-10.
Why repair chose so many more SLVT cells was not traced.
