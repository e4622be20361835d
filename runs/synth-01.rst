.. ============================================================================
.. synth-01.rst    first full-size synthesis of dmttx
.. ============================================================================

=========================
synth-01: trial synthesis
=========================

1 Run
=====

``make synth`` at ``POINTS`` = 4 on commit 2236e81, with the flow's SDC, the
SS Liberty of all three threshold flavours (RVT first) and registers kept
under their own names and polarity. It took 6 s at 8 threads. The following
table gives the counts from the synthesis report.

===========================================  ===========
Figure                                       Value
===========================================  ===========
cells, macros included                       66,992
registers                                    12,212
buffers and ties                             116 and 2
inverters                                    15,133
SLVT cells                                   7,319 (10.9%)
cell area without the macros                 9,363.1 um2
===========================================  ===========

The count is a third above the planned 50,000 and two thirds of the
100,000 ceiling. Most of the difference is the inverters: every ASAP7 flop
and scan flop has only QN, so each of the 12,212 registers that must store
its RTL value carries an inverter.

The synthesis script then stopped holding the whole clock control hierarchy
and held only its multiplexer cells. The same RTL then gave 67,391 cells,
12,212 registers and 9,393.5 um2 of cells.

``make synth POINTS=2`` was tried and stopped at elaboration, because the
IFFT unit accepts only ``POINTS`` = 4. No count at 2 exists.

2 Timing estimate
=================

Synthesis estimated the clock missed by about 70 ps with ideal clocks, on
the multipliers of the IFFT rotations (``u_ifft.u_pass2.u_engine``). The
placement runs below show that estimate to be pessimistic.
