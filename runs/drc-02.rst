.. ============================================================================
.. drc-02.rst    signal routing from M2, against V0.M1.AUX.3
.. ============================================================================

=======================================
drc-02: signals from M2 instead of M1
=======================================

1 Cause
=======

After the GDS merge left the macro cells empty (drc-01), the deck still
found V0.M1.AUX.3 twice in its sampled windows of the ir-01 layout. A scan of
that one rule over the whole die, made in a scratch folder with the kit's
rule text and the GDS of ir-01, found six places. At each, a short M1 wire of
the router (18 x 36 nm) crossed a cell's M1 pin right over one of the cell's
V0 contacts (an OR2x2, OR4x1, AO21x1, OAI21x1 and an OR2x2 in SLVT), so M1
enclosed the V0 on all four sides. The back end routed signals from M1 to
M7, while the kit's own flow and the front half of this flow start at M2.

2 Fix
=====

The back end's signal layers became M2 to M7, so the router reaches the
cells' pins only through VIA12 and draws no M1 wire. The following table
compares the two runs at commit a25d5af plus this change.

===============================  ==========  ==========
Figure                           ir-01       drc-02
===============================  ==========  ==========
router violations after ECO      0           0
WNS at SS (ps)                   20.74       20.98
worst hold slack (ps)            7.48        7.29
V0.M1.AUX.3, whole die (scan)    6           0
===============================  ==========  ==========

3 Not checked here
==================

The scan covers one rule. The other rules are left to the sign-off run that
follows, which samples windows of the die.
