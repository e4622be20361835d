.. ============================================================================
.. checks-02.rst    clock and design-description checks on bad input
.. ============================================================================

==================================================
checks-02: two own checks against bad input
==================================================

1 Clock check
=============

Run cts-01 noted that the insertion and skew limits of the clock check had
never been seen to fail. The check ran unchanged on a copy of the routed
two-point database, SPEF and repair list of run signoff-08, with a scratch
func-mode constraint file that reads the real one and then adds 60 ps of
wire delay on the leaf net into
``u_ifft.u_pass2.g_engine.u_engine.queue_re[1][8]$_DFF_P_/CLK``, the latest
sink at FF:

.. code-block:: text

   source constraints/dmttx_func.sdc
   set late_pin [get_pins {u_ifft.u_pass2.g_engine.u_engine.queue_re\[1\]\[8\]$_DFF_P_/CLK}]
   set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
   set_assigned_delay -net -from $late_driver -to $late_pin 60

It failed with exit status 1:

.. code-block:: text

   insertion         ss         389.840   350.000  FAIL
   skew              ss          90.030    80.000  FAIL
   insertion         ff         264.240   350.000  pass
   skew              ff          91.520    80.000  FAIL
   CLOCK CHECK FAIL

An earlier attempt with a constraint command that the timer does not know
ended with ``CANNOT RUN: func ss: arrival dump failed`` and ``CLOCK CHECK
FAIL``, so a session that does not run fails the check too. The check's
list of ``clk_core`` sinks was also compared with the timer's list of
register clock pins in the sign-off sessions, pin for pin, at both sizes
(9,655 pins at two points and 11,620 at four, besides 26 macro clock pins).

2 Design description of dmttx4
==============================

``scripts/design_variant.py --check``, which CI runs, passed on the
committed files and failed (exit status 1) on three bad inputs in a scratch
clone of commit 98df98b:

=====================================  ==================================
Bad input                              Result
=====================================  ==================================
``DMTTX_POINTS`` set to 2 in           fail, the file differs
``designs/dmttx4.json``
``design.json`` changed (bench         fail, the file differs
seconds 41), the variant not written
``designs/dmttx4.json`` deleted        fail, the file is missing
=====================================  ==================================

The first two printed the line below, and the third ``DESIGN VARIANT FAIL:
designs/dmttx4.json is missing``.

.. code-block:: text

   DESIGN VARIANT FAIL: designs/dmttx4.json differs from design.json with
   DMTTX_POINTS=4; run design_variant.py again
