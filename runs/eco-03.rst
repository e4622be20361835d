.. ============================================================================
.. eco-03.rst    the mute change with one wrong connection
.. ============================================================================

=====================================================
eco-03: a wrong connection fails both equivalences
=====================================================

1 Run
=====

Run eco-01's failing case did not decide on the logic: its proof against
the unchanged RTL failed only because the used spare flops had no partner
register (review finding F36). This run plants a logic fault in the mute
change itself. A scratch clone of commit 408a5d3 took the routed
two-point layout of run eco-02 by hard links, and its
``eco/mute/change_points2.toml`` had one source moved to the wrong bit:

.. code-block:: text

   -inputs   = { A1 = "gate:write", A2 = "net:net21", B = "gate:mute_keep" }
   +inputs   = { A1 = "gate:write", A2 = "net:net33", B = "gate:mute_keep" }

``net21`` is ``reg_wdata[0]`` and ``net33`` is ``reg_wdata[1]``, so a write of
``OUT_MUTE`` stores bit 1. The RTL patch is unchanged. The following
commands ran in the scratch copy, with the configuration of commit 8586faa.

.. code-block:: text

   make ECO=mute metal_eco
   make ECO=mute THREADS=4 metal_eco_equivalence
   signoff run signoff/dmttx_mute.toml --only equiv,rtl -j 4 --out build/signoff/wrong_equiv

The stage bound the same 25 spares as run eco-02 and routed the change.
Nothing of the scratch copy is committed.

2 Result
========

Every check failed, each on the logic of the mute. The own equivalence
(``tools/equiv.sh``, layout against synthesis of the patched copy, with the
used spare flops renamed as in eco-02) gave:

.. code-block:: text

   Found difference for PO: u_regs.out_mute$_DFFE_PP_:data (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   EQUIVALENCE FAIL: no proof for: layout

The sign-off command's ``equiv`` and ``rtl`` gave:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 364 s
           fail registers: 3 of 10293 registers' next states differ from the synthesised
           netlist: u_output.beat_first[4], u_output.beat_valid[4], u_regs.reg_rdata[0]
           note: 4 registers of the synthesised netlist have no partner: u_output.mute_held,
           u_regs.out_mute, u_regs.u_cfg_cross.cfg_out_mute, u_regs.u_cfg_cross.send_out_mute
   FAIL  rtl          5 of 6 items passed, 1088 s
           fail registers: 2 of 10605 registers' next states differ from the RTL:
           u_output.beat_first[4], u_output.beat_valid[4]
   SIGNOFF FAIL dmttx_mute (not signed off): 0 passed; failed: equiv, rtl

The command pairs the spare flops with the RTL's registers by their logic.
With the right connections (run eco-02 and the sign-off of the change) it
paired all four and both checks passed. With the wrong bit ``out_mute`` no
longer matched, and the registers that read the mute, ``beat_valid[4]``,
``beat_first[4]`` and ``reg_rdata[0]``, failed their next-state comparison.
The own check names the faulty register directly.
