.. ============================================================================
.. ci-27.rst    the test command at revision C
.. ============================================================================

=======================================
ci-27: the test command at revision C
=======================================

1 Runs
======

Each lane of the test command gained three steps on the RTL at revision C:
the bench runs in the simulator (``make bench_check``), the latency bench
and the reset bench. Both runs below started from a fresh clone with an
empty ``HOME`` and an empty build folder, alone on this machine (15 cores).

=======  ==================================================  ==========  ======================
Run      What ran                                            Time        Result
=======  ==================================================  ==========  ======================
ci-27a   fresh clone of 84c5241                              636 s       55 passed, 2 failed
ci-27    fresh clone of 6685c0f                              602 s       57 passed
ci-28    fresh clone of 04c8239 (datasheet and limits only)  617 s       57 passed
=======  ==================================================  ==========  ======================

In run ci-27a the lanes of dmttx4 and dmttx4_c built the Verilator copies of
the latency and reset benches in the same folder at once, since the two
builds share the size and the core period, and the builds broke:

.. code-block:: text

   c++: internal compiler error: Segmentation fault signal terminated program cc1plus
   LATENCY FAIL: Verilator build
   cc1plus: error: one or more PCH files were found, but they were invalid
   RESET BENCH FAIL: Verilator build
   55 passed, 2 failed, 636 s
   CI FAIL: dmttx4 latency bench dmttx4_c reset bench

Commit 6685c0f gives each build a folder of its own, and run ci-27 passed.

2 Step times
============

The new steps take 20 to 45 s each and run in the RTL strand, beside the
layout strand, so the function runs still end last (562 to 579 s at four
points, 571 s at dmttx). At dmttx the function run's bench check is open,
as ``signoff/pending`` lists it, and the step passes with the verdict
SIGNOFF PARTIAL. The CI service's time for these lanes was not measured.

.. code-block:: text

   pass     22 s     25 s  dmttx bench runs
   pass     20 s     29 s  dmttx latency bench
   pass     42 s     41 s  dmttx reset bench
   pass    571 s    874 s  dmttx function
   pass    564 s   1108 s  dmttx4 function
   57 passed, 0 failed, 602 s
   CI PASS
