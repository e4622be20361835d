.. ============================================================================
.. ci-23.rst    the test command with strands inside each build's lane
.. ============================================================================

=====================================================
ci-23 to ci-26: the test command in three strands
=====================================================

1 Cause
=======

The test command of release 2.2 ran each build's steps one after another,
and the four lanes side by side. Its processor use was sampled every 10 s
in run ci-23 (commit 59f5665, this machine). For the first 300 s the four
function runs of the sign-off command kept all 15 cores busy. For the
following 450 s only 26 to 65% of the machine was busy: global placement,
equivalence, early sign-off and the short checks of each lane ran in a
chain, and early sign-off spends its last 150 s in single-threaded timing
sessions. The function run reads the RTL alone and depends on no layout
step, and equivalence and early sign-off depend only on the placed design,
so the lane's steps need not wait for each other.

2 Change
========

Commit f26a09a runs three strands side by side in each lane:

- the sign-off command's function run (lock, design, bench, coverage,
  mutants), at nice 10;
- the reset check and the directed mute bench on the RTL;
- the layout strand: global placement, the placed design, then early
  sign-off, the floorplan check and the spare check, with equivalence
  beside them at nice 10, and the pin check last.

Equivalence and the pin check are make targets that read the same stage
digests, so they never run at the same time. The lower priority keeps the
layout chain's single-threaded steps on their cores, while the function
runs, which spread over every core they are given, take what is left. The
thread counts stay pinned at 3 for dmttx and 4 for each four-point build.
Each step now keeps its own log and prints its processor time (that of the
command and every process it waited for), and a lane that leaves fewer
results than it has steps fails; that check was seen to fail on a results
folder with one line removed.

3 Runs
======

All four runs ran alone on this machine (15 cores, 47 GiB) with an empty
``HOME``, and all 45 steps passed in each.

=======  ===========================================================  ==========  ==================
Run      What ran                                                     Time        Processor time
=======  ===========================================================  ==========  ==================
ci-23    fresh clone of 59f5665, lanes one step after another         749 s       7,200 core-s
ci-24    working tree of f26a09a without the priorities, build empty  610 s       8,200 core-s
ci-25    working tree of f26a09a, build empty                         506 s       6,900 core-s
ci-26    fresh clone of f26a09a                                       569 s       7,800 core-s
=======  ===========================================================  ==========  ==================

The processor time is the sum of the 10 s samples of the machine's busy
share, rounded to 100 core-s. With the strands, the machine was at least
95% busy in 49 of the 56 samples of run ci-26, so the test command is now
bound by its processor time, not by the chain of any lane. Runs ci-25 and
ci-26 ran the same script and inputs; the 12% between them is the spread
of the machine's own speed, which shows in every step's processor time
(the four function runs took 3,810 core-s in ci-25 and 4,460 in ci-26, by
the steps' own processor times).

The CI service reported 1,726 s for the landing of commit 59f5665, whose
test command took 749 s here (run ci-23); the machine of release 2.2's
record took 1,750 s for it. That service is therefore about 2.3 times
slower than this machine on this work. Scaled by the same factor, runs ci-25
and ci-26 give 1,170 to 1,310 s there, against the aim of 20 minutes; that
is an estimate, not a run on the service.

4 Steps of run ci-26
====================

===============================  =========  ==============  ==============
Step                             dmttx      four points     processor time
===============================  =========  ==============  ==============
function                         542 s      529 to 553 s    933 to 1,236 s
reset check                      1 s        1 s             2 s
directed mute bench              28 s       26 to 27 s      38 to 41 s
global placement                 37 s       40 to 43 s      56 to 75 s
placed design                    16 s       18 to 19 s      28 to 41 s
equivalence                      288 s      324 to 329 s    189 to 274 s
early sign-off                   258 s      232 to 251 s    395 to 509 s
floorplan check                  13 s       16 to 19 s      13 to 17 s
spare check                      3 s        4 s             3 to 4 s
pin check                        none       1 s             1 s
===============================  =========  ==============  ==============

The shared steps (packages, model, case generator, three design
descriptions) took 15 s before the lanes. The function runs end last, 544
to 568 s after the start, and the layout strands end 356 to 404 s after it,
with equivalence as their last long step. By the steps' own processor
times (8,030 core-s in all), the function runs take 56%, early sign-off 23%
and equivalence 12%.

5 Open
======

- The test command's time on the CI service was not measured for commit
  f26a09a; section 3 gives the estimate.
- The compact build's synthesized netlist and design description are equal
  byte for byte to dmttx4's, so its function run and its proof from RTL to
  synthesized netlist repeat dmttx4's. The test command still runs both,
  since it covers the compact build as it covers dmttx4.
- The serial mode (``CI_LANES=serial``) runs the same strands one after
  another; it was not run with this commit.
