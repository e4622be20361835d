.. ============================================================================
.. mutants-01.rst    dmttx4 coverage and mutants without the run meetings
.. ============================================================================

=====================================================
mutants-01: dmttx4 coverage and mutants, one run out
=====================================================

1 Run
=====

The coverage and mutant checks of dmttx4 fail on the run ``meetings``, whose
locked case is timed for two points (record meetings-01). To know what the
rest of the bench reaches at four points, a scratch copy of commit d81f145
had that extra bench taken out of the shared configuration, and
``signoff run signoff/dmttx4.toml --only coverage,mutants -j 4`` ran on it.
The copy was not committed, and the project's configuration keeps the run.

2 Result
========

.. code-block:: text

   PASS  coverage     5 of 5 items passed, 23 s
           note: lines: 99.8% by the design's own bench alone, which is what
           binds at a release
   PASS  mutants      2 of 2 items passed, 159 s
           note: all: 93.3% by the design's own bench alone, which is what
           binds at a release
           note: control: 95.0% by the design's own bench alone, which is
           what binds at a release
           note: survivor 93 (control): rtl/dmttx_mapper.sv:290:
           u_front.u_mapper.fire inverted as the condition of 'if (fire)
           begin', in the logic of u_front.u_mapper.field_b

The following table gives the figures.

==============================  ====================  ====================
Figure                          With ``scan_clocks``  Design's bench alone
==============================  ====================  ====================
line coverage                   100%                  99.8%
branch coverage                 100%                  99.8%
mutants, all (30 drawn)         30 caught             28 caught
mutants, control (20 drawn)     19 caught             19 caught
==============================  ====================  ====================

These are the figures of the two-point block. The survivor is the
equivalent mapper mutant that the README describes, and the two mutants that
only ``scan_clocks`` catches are the scan mutants of review finding F4.

3 Not checked
=============

The 18 meeting cases that only ``meetings`` exercises are not covered at
four points by these figures.
