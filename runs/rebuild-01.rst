.. ============================================================================
.. rebuild-01.rst    the four configurations rebuilt on a second machine
.. ============================================================================

===================================================================
rebuild-01: the four configurations from commit cd5ea7b, machine 2
===================================================================

1 Runs
======

The machine was replaced after release 2.2, and the four configurations
were built again on the new one (15 cores, 47 GiB) from fresh clones of
commit cd5ea7b, each with an empty build folder, at 8 threads, two at a
time. Since release 2.2 (commit 2077ad3), that commit changed the test
command, the documents and the floorplan check's wrapper, which now passes
the script's notes through; no design, constraint, flow or sign-off input
changed. Each clone stood beside the locked limits, so every sign-off run
compared the lock, dmttx and dmttx4 included, whose release runs had
compared it apart.

=============================================================  ==========  ======  ===========
Command                                                        Time        Exit    Beside
=============================================================  ==========  ======  ===========
``make POINTS=4 OUTLINE=c signoff SIGNOFF_ARGS=--release``     1,799 s     0       grade
``make POINTS=4 GRADE=1250 signoff SIGNOFF_ARGS=--release``    1,935 s     0       dmttx4_c
``make POINTS=2 signoff SIGNOFF_ARGS=--release``               1,583 s     0       dmttx4
``make POINTS=4 signoff SIGNOFF_ARGS=--release``               1,977 s     0       dmttx
=============================================================  ==========  ======  ===========

2 Results
=========

Each make call printed SIGNOFF PASS with the release bars, 29 checks passed
with lock (3 of 3 items) and record (19 of 19 items) among them, and OWN
CHECKS PASS:

.. code-block:: text

   SIGNOFF PASS dmttx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmttx4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmttx4_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmttx4_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OWN CHECKS PASS (each of the four)

Every layout is byte-identical to that of the run which recorded its rows
in ``runs/signoff.csv``, so the flow repeats exactly across the two
machines at 8 threads:

.. code-block:: text

   SHA-256 of 10_final.def                                            layout
   de7256a41b4d1ef84d45a0bf80e3e908b8f040ef383189541dd9eb8a4bece260   dmttx, as signoff-20
   173e326e08e3d3af09183f4c99a846c3b448378b3c720ca741604b7f4ce75adf   dmttx4, as signoff-21
   8b43084a9e3f77e6533237a6c3b8dbb5f89302f5b4349bd04f8a9b930d5adcce   dmttx4_1250, as signoff-22
   61473b4926f2c33ca04c49d5a3f0a25cc497f423945d56ddb4c3662780410c3f   dmttx4_c, as signoff-23

The make calls took 0.45 to 0.64 times their release 2.2 times (run record
release-2.2) on this machine; the test command of commit 59f5665 took 0.43
times its release 2.2 time here (run record ci-23). No figure of the
targets table changed, since the layouts are the same.
