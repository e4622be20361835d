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
DEF, netlist, parasitics and GDS. A base-layer check then compares the GDS
and DEF with those before the change.

The following table gives the targets.

=========================================  ============================================================
Target                                     Result
=========================================  ============================================================
``make metal_eco ECO=NAME``                binding, edit, route, GDS and base-layer check
``make metal_eco_signoff ECO=NAME``        the sign-off command's timing, DRC and LVS on the changed
                                           layout, with an output folder of its own
``make metal_eco_equivalence ECO=NAME``    the changed netlist against the RTL with the change applied
``make base_layer_cases``                  the base-layer check on small generated layouts (also in CI)
=========================================  ============================================================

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

5 Base-layer check
==================

``scripts/base_layer_check.py`` compares the GDS and DEF after a change
with those before it. Layer names come from the kit's layer map, with the
technology file's LEF and DEF map for numbers that the kit map leaves
unnamed (the die and cell outlines). The cell pins are on M1, so only V1
and the metals and vias above it (V1 and M2 to V9, every datatype) may
differ. The following must be equal, and the check fails on any other
difference, on a layer that neither map names, and on an input it cannot
read.

- every cell definition other than the router's via cells, shape by shape
- the top cell's instances, by cell and transformation
- every other layer, by XOR of the top cell's shapes and of the flattened
  layout
- the DEF's components (master, status, location and orientation), pins,
  die area and units

The CI step runs it on small generated layouts. A change of M2, M3 and
V1 wiring must pass, and each of these must fail: a new cell, a moved cell,
a shape added on M1, an orientation changed in the DEF, an edited cell
definition, a shape on a layer that the map does not name, and a DEF that
cannot be read.

6 Sign-off of a change
======================

``make metal_eco_signoff ECO=NAME`` runs the sign-off command's timing,
DRC and LVS groups on the changed layout, by giving the configuration's
layout folder as the change's folder, with an output folder of its own.
``make metal_eco_equivalence ECO=NAME`` applies ``rtl.patch`` to a copy of
the RTL, synthesizes the copy and proves the changed netlist equal to it
register by register, with the used spare flops named as their reference
registers and the unused spares taken out. Run eco-01 is the trial of the
whole sequence on a planted change.
