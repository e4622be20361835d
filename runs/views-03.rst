.. ============================================================================
.. views-03.rst    timing models of dmttx4 against flat timing
.. ============================================================================

==============================================
views-03: models of the signoff-10 database
==============================================

1 Run
=====

``make POINTS=4 THREADS=8 model_compare`` ran in the clone of run
signoff-10 (commit d7b0b2e) on the four-point routed database and the views
that ``make POINTS=4 signoff`` wrote, as run views-02 did at two points. It
compared 124 figures of the func models at SS, TT and FF and of the shift
models at SS and FF with flat timing of the routed block.

2 Result
========

Every setup, hold and clock-to-output figure of the func models agreed with
flat timing within 0.5 ps or 1% at every corner. The following table gives
the two other figures that differ by more than that, apart from the
insertion.

======  ======  ========  ===============  =========  =========  ======
Mode    Corner  Figure    Port             Flat (ps)  Model      Diff
======  ======  ========  ===============  =========  =========  ======
shift   SS      setup     ``scan_in[7]``   -66.7      -66.0      +0.7
shift   SS      setup     ``scan_in[15]``  -82.0      -80.3      +1.7
======  ======  ========  ===============  =========  =========  ======

Both are on the safe side, against the tester's budget of 2 ns, and have the
cause that views-01 found for ``scan_in`` at two points (the long input
wires seen as a lumped load). The insertion differs, as at two points, by
the 5% derates that the model leaves out, up to 14.4 ps at SS.

.. code-block:: text

   func   ss     insertion min    clk_core    229.7    241.8    12.1  NO
   func   ss     insertion max    clk_core    302.2    287.8   -14.4  NO
   124 figures, 18 differ by more than 0.5 ps and 1%
   MODEL COMPARE DONE

The func models give the insertion for balancing in the module:
``clk_core`` 241.8 to 287.8 ps at SS and 152.0 to 184.5 ps at FF,
``clk_reg`` 215.4 to 237.6 ps at SS and 138.6 to 148.8 ps at FF, and the
shift models give ``scan_clk`` 210.8 to 283.3 ps at SS and 135.1 to
181.0 ps at FF. Flat timing, with the derates, reads ``clk_core`` 229.7 to
302.2 ps at SS. The clock check reads 314.0 ps at SS, at a macro clock pin
(``g_mid[2].u_bank.u_macro/wclk``). The latency report that the comparison
reads ends at 302.2 ps, and which sinks it counts was not traced.

3 Not checked
=============

The models were compared at the block's ports only, with no module around
them, and the macros' timing rests on typical-only views.
