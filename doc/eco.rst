.. ============================================================================
.. eco.rst    metal-only changes on the spare cells
.. ============================================================================

==============================
dmttx metal-only changes
==============================

1 Design
========

A late functional fix to a released layout is made on the spare cells of
its base layers (floorplan document, section 6), by changing the metal and
via layers alone. ``make metal_eco ECO=NAME`` takes the change described in
``eco/NAME/change.toml`` to the routed layout of the built size and writes
the changed layout beside it, in ``build/flow/pointsN/metal_eco/NAME``.
Changes do not stack: each starts from the signed-off layout. No
instance is added, removed, moved, resized or re-oriented, tie and fill
cells included. The stage binds each added gate to a free spare, makes the
connections, routes the nets that changed, extracts, times and writes the
DEF, netlist, parasitics and GDS. The change's own sign-off configuration
then holds the base layers to those of the layout before it, with the
sign-off command's ``[frozen]`` table (section 5).

The following table gives the targets.

=========================================  ============================================================
Target                                     Result
=========================================  ============================================================
``make metal_eco ECO=NAME``                binding, edit, route and GDS of the change
``make metal_eco_views ECO=NAME``          hand-off views of the changed layout and their comparison
                                           with flat timing
``make metal_eco_signoff ECO=NAME``        the sign-off command on the change's own configuration
``make metal_eco_checks ECO=NAME``         equivalence, four-state reset check, scan shift check and
                                           the change's case files
``make metal_eco_equivalence ECO=NAME``    the changed netlist against the synthesis of the RTL with
                                           ``eco/NAME/rtl.patch`` applied
``make metal_eco_all ECO=NAME``            all of the above, as ``make signoff`` runs it
=========================================  ============================================================

A change has a description for each size (``change_pointsN.toml``) or one
for both (``change.toml``), and patches of the RTL, the reference model and
the case generator (``rtl.patch``, ``model.patch``, ``generator.patch``),
which make applies to a copy in the change's folder. The frozen sources
stay as they are, so ``make`` still rebuilds the layout before the change.
``make signoff`` signs off that layout and then each change named in
``SIGNOFF_ECOS``, and with ``SIGNOFF_ECOS`` empty it signs off the layout
alone.

2 Change description
====================

A change holds the gates to add and the pins to move, in TOML. A gate has
the following keys.

============  ====================================================================
Key           Value
============  ====================================================================
``name``      name of the gate within the change; its output net is
              ``eco_<change>_<name>``
``function``  ``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``aoi21``,
              ``oai21``, ``aoi22``, ``ao22``, ``xor2``, ``xnor2``, ``flop_core`` or
              ``flop_register``
``inputs``    a table from input pin to source; an input left out stays on its tie
``register``  for a flop, the reference register it stands for, as synthesis
              names it
``near``      optional; an instance by which the gate is bound, for a gate on a
              critical path
============  ====================================================================

A source is ``gate:NAME`` (the output of an added gate, ``QN`` for a flop),
``pin:INSTANCE/PIN`` (the net on that pin of the routed layout, before any
pin is moved) or ``net:NAME``. Each ``[[connect]]`` entry moves an input pin
(``pin``) off its net onto a source (``to``). An output pin cannot be moved,
since its net would have two drivers. Instance names are those of
the routed netlist, without the escapes of the DEF. A spare flop's clock
stays on its own clock-tree leaf, and its scan inputs stay tied low, so a
used spare flop is on no scan chain. The chain description lists it as
used. The
RTL of the same change is a patch, ``eco/NAME/rtl.patch``, for ``patch
-p1`` against the repository's ``rtl/``.

3 Binding
=========

``scripts/eco_bind.py`` reads the change, the spare list of the spare stage
and the routed DEF. A spare is free while its outputs are open and no input
other than a flop's clock shares a net with a cell that is not a spare. Each
gate, those with a ``near`` key first, takes the free spare of its function
nearest its connections by the sum of Manhattan distances between cell
origins. Two more rounds move each gate to its best spare with all others
bound. The script refuses a name, pin or source it cannot find, and a
function with no free spare left. It writes the pin edits as a Tcl list, a
rename file from each used spare flop to its reference register, and a
report of the binding with each gate's distance to its connections.

4 Edit and route
================

``flow/metal_eco.tcl`` starts from the routed database ``10_final.odb``
with its parasitics and records every instance's master, place,
orientation and status. Used spares and touched nets are released from
dont_touch for the edit, and each is given its own flag back after it. The
stage refuses to edit a clock net, and stops unless every touched net has
exactly one driver after the edit. A net that lost all its loads stays in
place, unloaded, with the old logic that drives it. The global router is
opened incrementally, every touched net loses its wire, and the detailed
router routes those nets again. The stage then stops on any instance that
changed, on an antenna violation or on a violation of the router's own
check, and reports the wire length of every net that changed.

It reports the worst setup and hold slack of every scene before and after
the change, the worst setup slack through each new net, and the worst
setup and hold paths through them. Negative slack in any scene stops the
stage once its reports and database are written. Timing repair, where a
change needs it, is done in the change itself, by binding critical gates
with ``near`` or by restructuring its logic. No repair command runs in the
stage, since every one of them adds or resizes cells.

5 Frozen base layers
====================

Each change has its own sign-off configuration (``signoff/CONFIG_NAME.toml``)
with the same locked limits as its base. Its design description
(``designs/CONFIG_NAME.json``, written by ``scripts/design_variant.py``) names the
patched copy of the RTL and the reference model, and its ``[files]`` name
the synthesis of that copy and the changed layout. Its ``[frozen]`` table
starts from the routed database before the change and keeps
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline``. That check of the sign-off command stands for the base layers:
the project writes no check of its own for them. The stage still stops on
any instance that changed, before it writes a layout. The configuration's
goals hold ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and state ``nets_rerouted``.

6 Sign-off of a change
======================

``make metal_eco_signoff ECO=NAME`` runs the sign-off command on the
change's configuration, with an output folder of its own. The bench runs
are those of the base design with the change's case added. The command
takes twelve runs at most, so a base run that does not fit moves to the
configuration's extra runs, which the configuration gives with its reason.
``make metal_eco_checks ECO=NAME`` proves the changed netlist equal to the
synthesized copy register by register, with the used spare flops named as
their reference registers and the unused spares taken out, runs the
four-state reset check on the patched RTL and the scan shift check on the
changed netlist, and writes the change's case again from the patched
generator and model and compares it byte for byte with the committed one.
Run eco-01 was the trial of the stage on a planted change, in a scratch
copy, when the base layers were still checked by a script of the project.

7 Change mute
=============

The change ``mute`` made the output mute (specification 11, interface
datasheet 10) in metal alone on the release 1.3 layouts, base-layer
revision A. It last ran on revision A for release 1.4 (tag ``v1.4``),
where ``eco/mute/`` and the change's configurations
``signoff/dmttx_mute.toml`` and ``signoff/dmttx4_mute.toml`` stay.
Revision B carries the mute in its RTL, reference model and case
generator, so the change is not made on it, while the stage of sections 1
to 6 and the spare cells stay. This section records the change as it was
built at that tag.

7.1 Logic
---------

The change adds four registers and their gates to the release 1.3 layouts.
The RTL patch ``eco/mute/rtl.patch`` gives them as follows.

=============================================  ============  =======================================================
Register                                       Clock         Next state
=============================================  ============  =======================================================
``u_regs.out_mute``                            ``clk_reg``   0 in reset, else ``reg_wdata[0]`` on a write of
                                                             0x0006, else kept
``u_regs.u_cfg_cross.send_out_mute``           ``clk_reg``   ``out_mute`` when a set is sent, else kept (no reset,
                                                             as the rest of the held set)
``u_regs.u_cfg_cross.cfg_out_mute``            ``clk_core``  0 in core reset, else ``send_out_mute`` when the core
                                                             takes a set, else kept
``u_output.mute_held``                         ``clk_core``  ``mute_now``, which is ``cfg_out_mute`` while
                                                             ``gain_take[0]`` is high, else ``mute_held`` (no reset)
=============================================  ============  =======================================================

The write of 0x0006 is added to the change flag that marks the set as
dirty, and a read of 0x0006 returns ``out_mute`` in bit 0. The output clears
the next state of ``beat_valid[4]`` and ``beat_first[4]`` while ``mute_now``
is high, so the symbol's beats reach the DAC registers as beats with no
sample, which also gates ``CLIP``. ``mute_held`` needs no reset, because
every beat of a symbol after a reset follows a first beat, at which
``gain_take[0]`` selects the reset copy in the core.

7.2 Gates
---------

Spare flops have no reset pin and only an inverted output, so each flop
stores its register's true value and the gates before it fold in the
reset of its own domain, taken from the net that already resets the
registers beside it. The change takes 21 gates and 4 flops at two points
and 22 gates and 4 flops at four, where the write strobe exists only
inverted and an INV takes it back. They are given in ``eco/mute/change_points2.toml`` and
``change_points4.toml``.

==================  =====  ============================================================================
Part                Gates  Structure
==================  =====  ============================================================================
address decode      5      three NOR2 and two NAND2 on the existing address buffers and on the
                           register block's own OR of address bits 4 to 7 and 8 to 15
write and change    2      AND2 of the write strobe and the decode, OR2 into ``send_dirty``
``out_mute``        3      NOR2 (hold), AOI21 (load), NOR2 with the register reset
read data           3      NOR2 of the inverted read strobe and the inverted bit, AND2 with the
                           decode, OR2 into the data input of ``reg_rdata[0]``
``send_out_mute``   1      AOI22 on the send strobe and its inverse
``cfg_out_mute``    3      INV of the take strobe, AO22, NOR2 with the core reset
output              4      AO22 gives the inverted ``mute_now``, an INV gives ``mute_now`` for
                           ``mute_held``, a NOR2 and an AND2 clear the next state of
                           ``beat_valid[4]`` and ``beat_first[4]``
==================  =====  ============================================================================

The two register-clock flops are spare flops on the register tree, and the
two core flops are spare flops on the core tree. The crossing of
``send_out_mute`` into ``cfg_out_mute`` is the configuration set's
crossing: the held bit is stable while the request is up and is taken only
on the synchronized request.

7.3 Test
--------

The used spare flops are on no chain, as every spare flop. Their scan
inputs stay tied low and their scan enables are tied low, so in the test
modes they capture their functional next state at their group's test-clock
edges and cannot be set or observed by scan. A test pattern therefore sees
them as unknown. The faults of the change's gates are not tested by scan,
and the unknown mute reaches the data inputs of ``beat_valid[4]``,
``beat_first[4]`` and ``reg_rdata[0]``, whose captures it masks in the
patterns that load a beat or a read of 0x0006.

7.4 Locked cases
----------------

No locked case writes a one to 0x0006. The case ``registers`` writes
0x5A5A5A5C there (bit 0 low) and reads 0 back, which the change still
returns. With the change that write sends a set, and nothing later in the
case depends on the timing of sets. ``MUTE`` stays 0 in every locked case,
so their DAC data are unchanged.

7.5 Case
--------

``eco/mute/model.patch`` and ``eco/mute/generator.patch`` add the mute to a
copy of the reference model and the case generator, which write the case
``mute`` (``mute4`` at four points) into ``tests/cases``. The generator
refuses a pair with one symbol muted, and a sent pair after a muted one
with no core reset between, which the locked testbench could not judge
(interface datasheet, section 10.3). ``eco/mute/cases.sh`` writes every
case at both sizes from the patched copy and compares them byte for byte
with the committed ones, the locked cases included. The case takes the
following steps.

#. Reads of ``OUT_MUTE`` after writes of all ones and of all ones but bit 0.
#. ``OUT_MUTE`` written 1 and 0 while a ``LAST_TONE`` set is in flight in
   sustained traffic (U3). No symbol is muted.
#. A mute landing 6 to 9 cycles before symbol A of a pair takes it, with
   ``OUT_GAIN`` = 4095 written while it crosses (U1, U2). The pair before
   is sent whole and the following pairs, one with a long symbol B, are
   muted.
#. A core reset that cuts a muted pair short, with ``OUT_MUTE`` = 1 written
   in the first cycle after it (U5, U8). Every later pair is muted.
#. A muted marked symbol that switches to profile 2, seen in
   ``PROFILE_STATUS``, with ``LONG`` set and no ``CLIP`` although the muted
   pairs would clip (U4, section 11.2 of the specification).
#. A core reset with the mute set and ``OUT_MUTE`` = 0 in the first cycle
   after it. The following pairs are sent and raise ``CLIP``.
#. A mute landing 15 cycles into symbol B's beats, which leaves B sent, and
   its clear with ``OUT_GAIN`` = 300 written while the clear crosses (U1,
   U2).
#. A register reset with the mute set while symbol B goes out. The first
   transfer after it reads ``OUT_MUTE`` as 0, and the next pair is sent at
   gain 100 (U6).
#. A register reset with ``OUT_MUTE`` = 1 written in the first cycle after
   it (U7), then a core reset with 0 written in its first cycle.
#. A core reset that cuts a sent pair short, with 1 written in the first
   cycle after it (U8), one more core reset with 0, and a last sent pair.

The case fails on the RTL without the change, first at the read-back
(``read 0006: got 00000000, expected 00000001``) and then at the first pair
that should be muted. It passes on the patched RTL at both sizes, with the
bench's seeds 1, 2, 3, 7 and 11. It takes 17,546 core cycles at two points
and 14,122 at four, under a second each, and the twelve runs of each
change's configuration take about 9 s together.
