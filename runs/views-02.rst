.. ============================================================================
.. views-02.rst    timing models against flat timing, release candidate
.. ============================================================================

==============================================
views-02: models of the signoff-05 database
==============================================

1 Run
=====

``make THREADS=4 model_compare`` ran in the clone of run signoff-05 (commit
cd255a2) on its routed database and views, as run views-01 did on the
database of signoff-04. It compared 124 figures of the func models at SS,
TT and FF and of the shift models at SS and FF.

2 Result
========

The following table gives the figures that differ from flat timing by more
than 0.5 ps and 1%, apart from the insertion, which differs by the 5%
derates as in views-01. Every other setup, hold and clock-to-output figure
agreed within those bounds.

======  ======  ========  ===============  =========  =========  ======
Mode    Corner  Figure    Port             Flat (ps)  Model      Diff
======  ======  ========  ===============  =========  =========  ======
func    TT      hold      ``reg_req``      107.2      108.8      +1.6
shift   SS      setup     ``scan_in[0]``   -74.0      -71.7      +2.3
shift   SS      hold      ``scan_in[0]``   178.9      177.0      -1.9
shift   SS      setup     ``scan_in[15]``  -97.8      -96.7      +1.1
shift   FF      setup     ``scan_in[0]``   -56.8      -55.8      +1.0
======  ======  ========  ===============  =========  =========  ======

The hold requirement at ``reg_req`` reads 1.6 ps more in the model, which is
the safe side, against a register port budget of 4 ns. Its cause was not
traced. The shift figures at ``scan_in`` differ as views-01 found, in part
because the model sees the long ``scan_in`` wires as a lumped load on the
driving cell. The setup differences are on the safe side. The hold figure
at ``scan_in[0]`` at SS is 1.9 ps optimistic in the model, against the
tester's budget of 2 ns.

The func models give the insertion that the integration notes quote:
``clk_core`` 255.6 to 309.8 ps at SS and 151.1 to 189.2 ps at FF, ``clk_reg``
214.2 to 235.4 ps at SS and 128.5 to 140.8 ps at FF, and ``scan_clk`` in the
shift models 211.7 to 308.4 ps at SS and 126.6 to 188.1 ps at FF.
