.. ============================================================================
.. meetings-01.rst    the meeting-case run on netlists and at four points
.. ============================================================================

=================================================
meetings-01: the run ``meetings`` at both sizes
=================================================

1 Among the design's own runs
=============================

The run ``meetings`` exercises 18 of the interface datasheet's meeting cases
(section 9) that no other run reaches. It stands in the sign-off
configuration as an extra bench, which the sign-off command simulates on the
RTL for coverage and mutants, but not on the synthesized and routed
netlists and not at a release. To have it simulated there, it was added as
a thirteenth entry to the bench runs of the design description, in a scratch
copy of commit 85c0932, and the description was checked with
``signoff run signoff/dmttx.toml --only design,bench``:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        18 of 18 items passed, 9 s

The sign-off command takes at most twelve bench runs, and the design
already has twelve. The run therefore stays an extra bench at both sizes and
is not simulated on any netlist. No run of the twelve was dropped to make
room, because each covers cases of its own.

2 At four points
================

The first sign-off of dmttx4 (run signoff-09, commit 231be31) ran
``meetings`` on the four-point RTL, and it failed in the coverage and
mutant checks, with every other run passing:

.. code-block:: text

   BENCH FAIL meetings at 64131.804 ns: beat 11968 (pair 118 beat 0): got first 1
   data ed09080008fdef0c, expected first 1 data e40e0d000cfce612
   BENCH FAIL meetings at 64471.908 ns: beat 12172 (pair 120 beat 0): got first 1
   data 01e6f4eee110fce8, expected first 1 data 02d4ebe1ca1cf9d6

The failing pairs belong to the case's ``OUT_GAIN`` sweep (case S10). Each
trial sends a pair with alternative outcomes, writes ``OUT_GAIN`` 250 to 370
core cycles after the pair's last word, and then sends one more pair that
must take the new gain. The model's symbols were scaled again at every gain
to identify what the design sent: pair 118 carried gain 100, the value
before the write, where the case expects 150. The outcome of the trial pairs
themselves was allowed (outcome 01 in the bench's trace).

The cause is the case's timing, not the design. ``OUT_GAIN`` is taken three
cycles before ``dac_first`` of each symbol (interface datasheet, section 4).
At four points the next pair's first beat leaves about 242 cycles after the
trial pair's last word (68 cycles of words and a latency of 174), before the
write of 250 cycles or more has crossed, so the old gain is correct there. At
two points the same beat leaves about 442 cycles after it (136 and 306), and
the case's expectation holds. The case file is part of the locked bench,
which cannot change while the derivative closes, so the miss stands in
``signoff/pending`` for the coverage and mutant checks of dmttx4. The bench
stops after eight errors, so the sections of the case after S10 did not run
at four points.

3 Not checked
=============

Whether the later sections of ``meetings`` pass at four points is not
known, and no netlist simulation of the run exists at either size.

4 Correction
============

The locked case is unchanged and still fails at four points in the same
way. The case generator now writes the meeting case for the built size, and
dmttx4 runs ``meetings4``, whose S10 delays follow the four-point latency
and symbol length, and whose pair after a late trial waits for the write.
Run meetings-02 gives the change, the outcomes at both sizes and the later
sections at four points.
