.. ============================================================================
.. seeds-01.rst    schedule assertions from random start states
.. ============================================================================

=================================================
seeds-01: schedule assertions from random starts
=================================================

1 Cause and fix
===============

The schedule assertions of the mapper, both IFFT passes, the IFFT's MID
checks and the output were disabled only while their reset was high. From a
random start state every register is drawn, and the reset tree does not
reach the modules until the second or third ``clk_core`` edge, so the
assertions judged drawn state at the first edges. With the whole design
drawn at seeds 6 and 7 the output's read check fired at 0.444 ns and the
restart check of pass 1 at 1.332 ns, both in ``workload``.

Each of these modules now keeps a flag that is set by the pass action of an
assertion once an edge has sampled its reset high, and its assertions are
disabled until then (commit e043365). A flag written only by an assertion is
not a register of the design. Synthesis and the equivalence reference now
read the RTL with assertions dropped, since the reader refused an assertion
whose action writes a variable (commit be7b987).

2 Runs
======

Every run of the bench was simulated in the four-state simulator with the
whole design drawn at a random start, at seeds 6 and 7 and at both sizes.

==================================  ==========  ==========  ==============================
RTL                                 Size        Runs        Result
==================================  ==========  ==========  ==============================
302698a                             2 and 4     workload    4 of 4 fail, one assertion each
e043365                             2 and 4     all 12      48 of 48 pass
e043365 with a pair-spacing fault   2           workload    fails, slot check at 128 cycles
e043365 with a pair-spacing fault   4           sparse      fails, slot check at 66 cycles
==================================  ==========  ==========  ==============================

.. code-block:: text

   302698a, seed 6:  rtl/dmttx_output.sv:224  concurrent assertion failed  Time: 444  dmttx_tb.dut.u_output
   302698a, seed 7:  rtl/dmttx_pass1.sv:501   concurrent assertion failed  Time: 1332 dmttx_tb.dut.u_ifft.u_pass1.a_restart
   fault, two points: rtl/dmttx_mapper.sv:439 concurrent assertion failed  dmttx_tb.dut.u_front.u_mapper.g_slot_check[128]
   fault, four points: rtl/dmttx_mapper.sv:439 concurrent assertion failed dmttx_tb.dut.u_front.u_mapper.g_slot_check[66]

The planted fault let the mapper finish symbol B 8 cycles before the output
slot is free (``slot_count >= SLOT - 9``). It fired at both seeds and sizes.
At four points ``workload`` did not reach it, because its pairs were not
held by the slot, and ``sparse`` and ``errors`` did. With the mapper's own
module drawn instead of the whole design, seeds 6 and 7 passed before and
after the change.

3 Netlists
==========

The synthesized netlists of e043365 are byte-identical to those of 302698a
at both sizes. The sign-off runs of the release (signoff-12 at four points,
signoff-13 at two) prove the final netlists against the synthesized ones and
the RTL, and their figures are those of the runs of release 1.1.

4 Not checked
=============

Seeds other than 6 and 7 were not run, and the netlists were not simulated
from random starts here (the sign-off command's gate simulation runs its own
three random starts).
