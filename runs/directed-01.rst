.. ============================================================================
.. directed-01.rst    first runs of the directed mute testbench
.. ============================================================================

==========================================
directed-01: directed mute testbench
==========================================

1 Runs
======

The directed mute testbench (``tb/dmttx_mute_tb.sv``) and its case
generator (``tests/gen_mute_directed.py``) were written from the interface
datasheet (section 10) and the reference model, by an author who had not
written the RTL, and run on the revision B RTL of commit 987d6a4 at both
sizes. The cases hold 48 pairs, 18 timed register changes and two
test-mode phases of 3,200 shift edges each. The bench judges the DAC port
in every core cycle: each sent beat against the model bit for bit, each
muted slot with ``dac_valid``, ``dac_first`` and ``dac_data`` low, and
every other cycle idle.

The following table gives each section of the case and the outcome of its
pairs (s sent, m muted, symbol A then B).

===========================  ==========================================  ==============================
Section                      Pairs                                       Covers
===========================  ==========================================  ==============================
inside pairs, traffic        ss sm mm ms ss ss mm mm ss ss               mute and unmute inside a pair,
                                                                         unmute with muted pairs in
                                                                         flight
muted profile switch         ss mm, switch to profile 2, mm ms ss ss     mapping after the switch (U4)
gain behind unmute           mm mm ms ss                                 ``OUT_GAIN`` write in flight
unmute behind gain           mm mm mm ss ss                              ``OUT_GAIN`` write in flight
core reset                   ss mm mm, reset, mm ms ss                   write in the first cycle
register reset               ss mm mm mm ms ss ss                        write in the first cycle
test mode, register first    ss sm mm ms ss ss                           both resets after a test (U9)
test mode, core first        mm mm ms ss                                 both resets after a test (U9)
===========================  ==========================================  ==============================

2 Results
=========

The following table gives the runs and their results.

=============================================  ==========  ================
Run                                            Result      Time
=============================================  ==========  ================
RTL, two points, Verilator                     pass        0.6 s
RTL, four points, Verilator                    pass        0.6 s
RTL, two and four points, four-state           pass        1.4 s, 1.2 s
release 1.4 changed netlists, both sizes,      pass        19 to 138 s
from unknown values, random and all ones
=============================================  ==========  ================

The release 1.4 netlists carry the mute in metal, and their held copy has
no reset. They pass the test-mode sections too, because the first set sent
after the register reset reloads that copy before the core can take it
(specification, section 11.4). The revision B final netlists are simulated
by the own checks of each sign-off run (runs signoff-20 and signoff-21).

3 Bad inputs
============

Each of the following made the bench fail, at both sizes where named:

- the release 1.4 RTL without the mute: the first muted slot (pair 1,
  symbol B, beat 0) shows a beat.
- the mute not held for the symbol (``mute_now = cfg_out_mute``): pair 1,
  symbol A, beat 16 at two points and beat 23 at four.
- ``dac_first`` not masked by the mute: both sizes.
- ``out_mute`` without its register reset: an unknown read in four-state
  simulation, and a muted symbol B of pair 35 where a sent one is expected
  in Verilator.
- in a copy of a netlist, the D input of ``cfg_out_mute`` fed from its own
  output.

4 Not checked
=============

The datasheet leaves a landing window of a few cycles for each register
write (section 10.1). The bench places every landing at least four core
cycles clear of that window and accepts no alternative, so a symbol that
takes either value inside the window is not exercised. The margins assume
the signed-off period of 0.8888 ns.
