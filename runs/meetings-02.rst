.. ============================================================================
.. meetings-02.rst    the meeting case timed for four points
.. ============================================================================

=====================================================
meetings-02: the meeting case at four points
=====================================================

1 Cause and fix
===============

The locked case ``meetings`` fails at four points in its ``OUT_GAIN`` sweep
(case S10, run meetings-01), because its delays were chosen for the latency
of 306 cycles. The case generator now takes the built size. At two points it
writes the locked case byte for byte, and at four it writes ``meetings4``
from the same steps. The block's configuration keeps ``meetings`` and the
derivative's runs ``meetings4``. Commits 4ea6503 and eafc6da hold the
change, and no RTL or bench file changed for it.

In S10 each trial sends a pair, waits a delay after the pair's ``t0`` and
writes ``OUT_GAIN``. The delays now come from the size. ``OUT_GAIN`` is
taken three cycles before ``dac_first`` (interface datasheet, section 4), so
symbol A samples it at ``t0`` + latency - 3 and symbol B 34 beats later. A
write lands more than 18.9 and at most 32.1 core cycles after the delay has
run out, by the counts of sections 5.2 and 7.1 with the bench's clocks
(0.8888 and 10 ns). Two windows of 16 delays end 20 cycles before each
sample point, and four delays outside them fix one outcome each by those
bounds. The following table gives the delays.

======================  ======================  ======================
Delays (core cycles)    ``POINTS`` = 2          ``POINTS`` = 4
======================  ======================  ======================
sample points A, B      303, 371                171, 205
before A's window       250                     118
window of A             268 to 283              136 to 151
between the windows     300, 320                168, 154
window of B             336 to 351              170 to 185
after B's window        370                     204
======================  ======================  ======================

The pair sent after a trial must take the new gain. It starts at least one
slot after the trial pair, so its symbol A samples the gain no earlier than
the trial's sample point plus 136 or 68 cycles. Where the latest landing is
not a register period ahead of that, the stream holds the pair until the
director has written ``OUT_GAIN``. At two points no trial is held, and each
keeps 25.6 cycles or more beyond that period. At four points the last
trial, 204, is held, and the others keep 10.6 cycles or more.

Review of the four-point case (finding F13 of the design review) showed
that the LONG sweep across the end of a register reset (case R8) lost the
bit in all 30 trials at four points, since the pair's LONG word arrives 64
cycles earlier. Its stream waits now subtract the pair's 256/``POINTS``
mapper cycles from fixed times, which gives 30 to 146 cycles at two points,
as before, and 94 to 210 at four.

2 Outcomes
==========

The RTL at both sizes ran its case in the four-state simulator with the
bench's trace (seed 1, commit eafc6da). ``scripts/meeting_outcomes.py``
counted the outcomes of the trial pairs. Both runs passed.

=================================  ==============  ==============
Outcome                            ``meetings``,   ``meetings4``,
                                   two points      four points
=================================  ==============  ==============
S10, both symbols old gain         9               7
S10, A old gain, B new gain        17              19
S10, both symbols new gain         10              10
S10, A new gain, B old gain        0               0
R8, LONG lost                      16              15
R8, LONG set                       14              15
=================================  ==============  ==============

Symbol A changes outcome between delays 276 and 277 at two points and
between 144 and 145 at four, 27 cycles before its sample point at both
sizes. Symbol B changes between 343 and 344 (28 cycles before) and between
179 and 180 (26 cycles before). Before the R8 fix the four-point trace gave
30 trials lost and none set.

3 Planted faults
================

Two faults were planted, each once, in scratch copies of the output stage.
In (a) ``OUT_GAIN`` is taken in every cycle, so the beats of one symbol can
mix gains. In (b) symbol B takes ``OUT_GAIN`` as it was 80 cycles earlier,
so it can take an older gain than symbol A. Each ran the locked case at two
points and ``meetings4`` at four, in the same simulator.

=====  ============  ===============  ===================================================
Fault  Size          Case             First failure
=====  ============  ===============  ===================================================
(a)    two points    ``meetings``     pair 137 beat 3, a beat matches neither gain
(a)    four points   ``meetings4``    pair 137 beat 6, a beat matches neither gain
(b)    two points    ``meetings``     pair 119, symbol went back to the earlier outcome
(b)    four points   ``meetings4``    pair 117, symbol went back to the earlier outcome
=====  ============  ===============  ===================================================

Each run stopped after eight errors, all in S10. The locked case still fails
at four points on the unchanged RTL, at pair 118 as in meetings-01.

4 Checks of the generator
=========================

``tests/generator`` (21 tests, run by CI) compares the cases written at both
sizes with the committed files, pins the delays of S10 and R8 at both
sizes, checks where each hold sits, and checks that the two meeting cases
differ only in those waits, the holds and the event numbers after the hold.
The expected beats of both cases are equal, save that the one held pair is
not judged as a steady pair. The tests were seen to fail on two bad inputs.

.. code-block:: text

   one digit changed in tests/cases/meetings.dac:
   FAILED tests/generator/test_gen_cases.py::test_two_points_byte_for_byte[meetings]
   generator changed to signal the hold before the write:
   FAILED tests/generator/test_gen_cases.py::test_s10_holds[4]

The outcome script stopped on a trace without pair 153 ("S10 trial 18: pair
153 is not in the trace") and on an outcome that it could not read.

5 Not checked
=============

The faults ran in the four-state simulator only, at seed 1, and not in the
simulator that the sign-off command uses. The bench's rules let symbol A of
a trial take either gain and hold B only against A, so the four delays that
fix an outcome are not held to it by the bench. The trace shows that each
took its outcome at both sizes. The remaining review findings are listed in
the design review, F14 to F17.
