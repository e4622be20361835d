.. ============================================================================
.. function-01.rst    the sign-off command's bench build on this machine
.. ============================================================================

======================================================
function-01: the sign-off bench build on this machine
======================================================

1 What was seen
===============

On this machine the sign-off command's bench check fails every run of the
locked testbench at its first DAC beat at two points (dmttx), while its
builds at four points (dmttx4 and the 1.25 GHz grade) pass. The same
data comes out of revision B (commit 13b3349, the RTL of release 2.2, with
the testbench of that commit) and of revision C, so the design change is
not its cause. From ``signoff run signoff/dmttx.toml --only bench``:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 30 s
           fail run/test=workload: BENCH FAIL workload at 3487.620 ns: beat 0 (pair 0 beat 0):
                got first 1 data d6e5e70030f40bf5, expected first 1 data dff8e70025410bf5

The expected beat is that of the committed case file. Four of every eight
samples of each beat differ, in the same places in every beat.

2 What was run
==============

The command's own Verilator command line and make call (its
``build.log.cmd`` and ``compile.log.cmd``) were repeated by hand in a folder
outside the repository, on the revision B sources, with one change at a
time, and each bench was run with the case ``workload``.

=================================================================  ===========
Build                                                              Workload
=================================================================  ===========
the command's line, Verilator 5.046 (conda-forge build 0)          FAIL
the same, seeds 2 and 7, and with every register started at 0,     FAIL, the
1 or random                                                        same beat
the same, C++ compiled at -O0                                      FAIL
the same, the macro models' ports in processes of their own        FAIL
the same, the clock-gate model as a plain latch or a falling-edge  FAIL
flop
the same without ``--output-groups 4``                             FAIL
the same without ``--output-split-cfuncs 1000``                    pass
the same with ``-O0``                                              pass
the same with any one of ``-fno-dfg``, ``-fno-gate``,              pass
``-fno-expand``, ``-fno-life``, ``-fno-split``, ``-fno-table``
the same with ``--trace``, or with a monitor bound to pass 1       pass
the command's line with Verilator 5.032 (``/usr/bin/verilator``)   pass
=================================================================  ===========

The PAIR bank writes of the failing and passing builds were compared up to
the failing run's stop and were equal, so the mapper runs alike in both.
The outcome turns on how Verilator 5.046 orders the evaluation that it
emits; an equivalent rewrite of the pass-1 packing into one register
process did not change it. In the same
sign-off runs the command's gate-level runs (``gatesim``, 24 of 24) and its
coverage and mutant builds of the RTL pass.

3 Stand-in
==========

``signoff/pending`` lists ``dmttx:bench`` with a reason that starts with
'tool:'. ``make bench_check`` stands in for the check: every bench run of
the build's design description in the simulator, in two states from a
random start and in four states, at the build's size and core period. It
is one of the own checks and a step of each lane of the test command. It
was seen to fail on a copy of revision C in which pass 1 no longer zeroes
the tones of symbol B after its final group:

.. code-block:: text

   FAIL profiles: BENCH FAIL profiles at 14390.484 ns: beat 616 (pair 9 beat 4): got first 0 data
        0d16121c29ffeb0b, expected first 0 data 0d16121c29ffeb0c
   FAIL reg_reset: BENCH FAIL reg_reset at 6036.180 ns: beat 0 (pair 0 beat 0): got first 1 data
        110d06fefb01fff1, expected first 1 data 110d06fefa01fff1
   BENCH FAIL (two states): profiles reg_reset

Since the bench check fails, the goals that read its figures
(``bench_latency_cycles``, ``bench_symbol_cycles``) have no figure, and
``signoff/pending`` lists them too. The bench runs in the simulator print
306 cycles of latency from ``t0`` and 68 cycles a symbol, and the latency
bench holds every pair of its case to 312 cycles from its last bit.

4 Not checked
=============

The cause inside Verilator 5.046 was not found. Whether the CI service's
Verilator builds the bench correctly was not seen; where it does, the
command notes that nothing fails under the pending row.

5 Tried again
=============

On 2026-12-23 the check was run again on commit f23ba2e (revision C), with
the same sign-off command (version 1.6d) and the same Verilator 5.046
build, by ``signoff run signoff/dmttx.toml --only bench`` with an output
folder of its own. It failed as before: ``OPEN  bench  0 of 12 items
passed``, every run with wrong data at beat 0 of pair 0, and the case
``workload`` with the same beat as in section 1. The command has no
setting that chooses the simulator or its options for a block's bench, so
the row ``dmttx:bench`` and its two goals stay in ``signoff/pending``.
