.. ============================================================================
.. xtrace-01.rst    the unknown DAC data of the run scan_clocks
.. ============================================================================

=================================================
xtrace-01: unknown DAC data in four-state runs
=================================================

1 Run
=====

In the four-state simulator the run ``scan_clocks`` ended with unknown DAC
data, while it passes in the two-state simulation of sign-off. The unknown
was traced on the RTL of commit 85c0932 at both sizes (``DMTTX_POINTS`` 2
and 4), with the bench's files, ``--seed 1``, wave dumps and probe modules
kept outside the project. The bench, cases and RTL were not changed.

.. code-block:: text

   scan run: 921 edges
   BENCH FAIL scan_clocks at 5507.820 ns: beat 0 (pair 0 beat 0): got first 1
   data xxxxxxxxxxxxxxxx, expected ... 0303030303030202

Four symbols fail, one line each, because the bench reports only the first
mismatch of a symbol. Every beat of both functional pairs is unknown, while
``dac_valid`` and ``dac_first`` stay known. Four-state options that start
registers at 0 or 1 change nothing, because the unknown words lie in the
register-file models.

2 Cause
=======

Walking back from ``dac_data`` through the output stage, the OUT, MID and
PAIR banks and the mapper's product leads to the tone table.

=====  ====================================================================
Step   Signal
=====  ====================================================================
1      ``dac_data``, from the output scaling of the OUT bank read data
2      OUT, MID and PAIR bank words, written unknown from 5129.5 ns on
3      mapper ``bank_word``, from the point products ``level * gain``
4      ``level`` = 0 for tones above the last tone, ``gain`` unknown
5      tone table read data, ``g_tt[0].u_bank.u_macro``
6      words 33 to 63 of that macro (profile 1, tones 4 to 127), never
       written in the run
=====  ====================================================================

The run writes only tones 0 to 3 of profile 1 and sets its last tone to 1,
which the specification allows (section 3.2: tones above the last tone need
no entry). The mapper clears the order of those tones, so their level is
zero, but it keeps the gain that it read. In four-state arithmetic zero
times an unknown gain is unknown, and the unknown spreads through both IFFT
passes to every sample of the symbol. In hardware the product is zero
whatever the stored gain.

A second, smaller source lies in the run's shift windows. Bank writes are
held off while ``scan_en`` is high, so writes that fall in a window are
dropped and later reads of those words return old or unknown data. The run
judges the scan pair's timing and ``dac_first`` only. This cannot occur with
``scan_en`` low.

3 Functional use after reset
============================

Cases with functional register writes only, the stream and expected data of
``scan_clocks`` and the bench's normal reset sequence gave the following
results at both sizes.

====================================================  ===========================
Case                                                  Result, both sizes
====================================================  ===========================
tones 0 to 3 of profile 1 written, last tone 1        unknown ``dac_data``, fail
all 128 tones of profile 1 written                    pass
tones 0 to 3 written, tone table filled with random   pass (two seeds)
words at time 0
====================================================  ===========================

The unknown therefore reaches ``dac_data`` in a four-state simulation after
a proper reset whenever the active profile has unwritten entries, but the
data do not depend on those entries, as the random fill shows. It cannot
change the output of the hardware. A four-state simulation of the module
must write all 128 entries of each profile that it makes active, tone 0
included. The integration notes state this.

4 Not checked
=============

The trace was not repeated on the netlists, and no two-state simulator
other than sign-off's was used. The random fill stands in for one.
