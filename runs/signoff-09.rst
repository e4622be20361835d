.. ============================================================================
.. signoff-09.rst    first sign-off of the four-point derivative dmttx4
.. ============================================================================

=============================================
signoff-09: first sign-off of dmttx4
=============================================

1 Run
=====

``make POINTS=4 THREADS=8 backend`` in the working tree of commit 1217570,
with an empty four-point build folder, and then
``signoff run signoff/dmttx4.toml -j 7`` with the configuration of commit
231be31, which adds the derivative's design description and configuration.
The two commits build the same netlist at four points, because the package
define of 231be31 only replaces the default of the top's parameter, which
synthesis sets anyway. The flow took about 11 minutes and the sign-off run
17 min 42 s, beside a two-point run.

2 Result
========

The verdict was SIGNOFF FAIL on four checks:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 295 s
           fail qualified/u_regs.u_cfg_cross.send_seq: scan_out[11] takes
           u_regs.u_cfg_cross.send_out_gain with no select, enable or clock
           gate that follows from a listed synchroniser out of clk_reg
   ERROR coverage     1 of 2 items passed, 588 s
           error run: run test=meetings of dmttx_tb does not pass: BENCH FAIL
           meetings at 64131.804 ns: beat 11968 (pair 118 beat 0) ...
   ERROR mutants      0 of 1 items passed, 802 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dmttx4

Every other check passed, among them slack (63 of 63), ir, drc, lvs,
gatesim and rtl. The following table gives the main figures.

==================================  =======================================
Figure                              Value
==================================  =======================================
synthesized cells                   66,849
placed cells                        76,131 (registers 12,253)
worst setup slack                   +18.5 ps (func, SS)
worst hold slack                    +8.8 ps (every mode, FF)
power (workload window, TT)         158.1 mW, of which macros 98.8
static drop, VSS                    2.17% (limit 2.4%)
own clock check, insertion          334.4 ps SS, 204.2 ps FF
bench latency, symbol cycles        174, 34
==================================  =======================================

3 Diagnosis and fixes
=====================

The crossings miss came from the scan stitch. Chain 11 ended on a register
of the configuration crossing, so its ``scan_out`` pin, which func mode
times against ``clk_core``, became a second destination of that crossing
without the qualifier. The stitch now keeps such registers off a chain's
end (design review finding F9), and the two-point chains came out identical
to those of run signoff-08.

The run ``meetings`` fails because its locked case is timed for two points
(record meetings-01, finding F11). The coverage and mutant checks of dmttx4
are listed open in ``signoff/pending`` with that cause. The missing rows are
written by the next full run with ``--record``.

The stitch change moved the four-point tree, and its insertion at SS rose
to 350.2 ps, over the limit. The clock cells of the four-point build are now
SLVT (finding F10). Three experiments on the same placed database, each a
single change in the clock tree settings, decided it.

==========================================  ============  ============
Clock tree settings at four points          Insertion SS  Insertion FF
==========================================  ============  ============
LVT, clusters of 20 within 30 um            350.2 ps      211.4 ps
LVT, BUFx12f and BUFx16f only               350.7 ps      213.6 ps
LVT, clusters of 14 within 20 um            344.8 ps      208.1 ps
SLVT tree buffers                           314.0 ps      199.0 ps
==========================================  ============  ============

The experiments ran at 5 threads each. The SLVT setting was meant to cover
the root multiplexers and group gates as well, but the swap ahead of the
tree moves only RVT and SLVT cells, so those that synthesis had mapped to
LVT stayed LVT (run signoff-11 tried them in SLVT too).
