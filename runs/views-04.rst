.. ============================================================================
.. views-04.rst    timing models with the spares against flat timing
.. ============================================================================

==================================================
views-04: models of the layouts with spare cells
==================================================

1 Run
=====

``make THREADS=4 model_compare`` at both sizes, on the routed databases and
views of runs signoff-14 (two points) and signoff-15 (four points), whose
layouts release 1.3 repeated byte for byte. It compared 124 figures at each
size, as runs views-02 and views-03 did before the spares.

2 Result
========

At two points 23 figures differ from flat timing by more than 0.5 ps and
1%. Sixteen of them are the clock insertion, which differs by the 5%
derates that the model leaves out, as before. The following table gives
the other seven.

======  ======  ========  ===============  =========  =========  ======
Mode    Corner  Figure    Port             Flat (ps)  Model      Diff
======  ======  ========  ===============  =========  =========  ======
func    TT      hold      ``reg_req``      115.6      117.0      +1.4
shift   SS      setup     ``scan_in[0]``   -70.9      -68.3      +2.6
shift   SS      hold      ``scan_in[0]``   176.6      174.2      -2.4
shift   SS      setup     ``scan_in[7]``   -69.2      -67.8      +1.3
shift   SS      setup     ``scan_in[15]``  -96.9      -95.9      +1.0
shift   FF      setup     ``scan_in[0]``   -55.9      -54.8      +1.1
shift   FF      setup     ``scan_in[15]``  -74.1      -72.7      +1.4
======  ======  ========  ===============  =========  =========  ======

These are the ports and senses of run views-02, with differences within
0.6 ps of those it found. The hold figure at ``scan_in[0]`` at SS is
2.4 ps optimistic in the model, against the tester's budget of 2 ns. The
func models give the insertion for balancing in the module: ``clk_core``
257.0 to 304.7 ps at SS and 154.1 to 185.2 ps at FF, and ``clk_reg`` 223.9
to 249.6 ps at SS and 134.3 to 150.6 ps at FF.

At four points 17 figures differ by more than 0.5 ps and 1%. Sixteen are
the clock insertion, and the seventh is the setup figure of ``scan_in[7]``
in shift at SS, 0.8 ps above the flat one (0.7 ps in views-03). Every func
setup, hold and clock-to-output figure agrees within the bounds. The func
models give ``clk_core`` 241.9 to 289.2 ps at SS and 149.4 to 181.7 ps at
FF, and ``clk_reg`` 214.8 to 238.3 ps at SS and 137.5 to 150.3 ps at FF.

3 Not checked
=============

As in views-02 and views-03, the models were compared at the block's ports
only, with no module around them, and the macros' timing rests on
typical-only views.
