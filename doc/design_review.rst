.. ============================================================================
.. design_review.rst    review findings against the plan
.. ============================================================================

======================
dmttx design review
======================

1 Findings
==========

The plan was reviewed against the requirements alone, by working concrete
cases through it. The findings R1 to R12 came from a first review and S1 to
S5 from a second one. F1 to F11 were found during the implementation, F8
to F11 while the four-point derivative dmttx4 was closed, and F12 to F17
while it was signed off. F13 to F17 came from a review of the four-point
meeting case against the two-point one, with the interface datasheet and
the case generator. F18 to F28 were found while spare cells and the
metal-only ECO stage were added, F20, F21 and F23 to F28 by a review of
the first spare plan and ECO stage against the work's aims and the built
layouts. F29 to F35 came from a review of the output mute's revision and
change plan (specification section 11) before its patch was written, and
F36 to F38 from the review of release 1.3. F39 to F44 came from a review
of revision B (the mute in the RTL and the gated register-file ports)
before its layout, against the requirements, the plan and the release 1.4
reports. F45 to F53 came from a review of the timing, power and test plan
of the 1.25 GHz grade dmttx4_1250 (clocking document, section 6, and power
document, section 10) against the requirements and the release 2.0 reports,
made while the grade's first routed layout was being built. F54 to F57 came
from a review of the compact build's plan (floorplan document, section 7,
and power document, section 11) against the requirements and the released
layouts' records. The plan was written before the first placement, but the
review was made after it, while the first routed layout was being signed
off, so its findings changed the plan's text and checks and not that
layout. They are entered here in the
same way. The following table gives each failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Test names are runs of the top-level testbench (``+test=``)
unless they name a flow stage or a script.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Group gates only after the core root mux, so register-tree flops
       shift on every test-clock edge and load and unload wrongly.
     - serious
     - Four group gates after both root muxes, one phase decode, counter
       outside the chains and cleared while ``scan_en`` is low.
     - scan shift simulation through every chain; stagger measurement at
       SS and FF; RTL run ``scan_clocks`` (each group's clock on its own
       phase in shift and on every edge in capture, both trees)
   * - R2
     - A register write cannot aim a profile switch at one symbol, so the
       pairing slips when word counts differ.
     - serious
     - ``s_axis_tuser`` marks the first symbol of the pending profile;
       refused writes are reported.
     - ``profiles`` (marked switch between profiles of 24 and 16 words,
       each refused write)
   * - R3
     - A reset of one domain alone splits the configuration between the
       domains.
     - serious
     - The register block holds the master copy and resends it after
       every core-reset release; the active profile is core state.
     - ``core_reset``, ``reg_reset`` (each reset alone in mid-traffic,
       then an access in the first cycle after it)
   * - R4
     - The ingress runs ahead of the mapper, or trailing tones are unloaded,
       and the latency passes 184 cycles.
     - serious
     - The last word of a symbol is held until the mapper finishes the
       symbol; the mapper always takes 32 cycles a symbol.
     - latency asserted on every pair in every run, with full, sparse,
       BPSK and empty profiles
   * - R5
     - In sustained traffic each stage starts as soon as it can, and the
       latency grows pair by pair.
     - serious
     - Output slots: each pair start waits 68 cycles after the previous
       one, and every later stage is a fixed delay from it.
     - ``workload`` (``FIGURE latency_cycles`` is the worst over all pairs)
   * - R6
     - Under func-mode case analysis every group gate passes no edge in
       OpenSTA, so the flow repairs nothing.
     - serious
     - The flow's SDC holds only ``scan_mode``; the phase counter runs from
       the ungated core root.
     - flow placement stage fails on an unconstrained endpoint; early
       sign-off in every mode
   * - R7
     - The west half cannot hold the twelve banks and the engines.
     - serious
     - Banks in three rows of four in the west, engines in the centre,
       bank buses registered for 150 um.
     - first placement's utilization and congestion; floorplan check in CI
   * - R8
     - The outline fixed from the area before scan gives 57% instead of
       53% once scan flops are in.
     - serious
     - The outline is derived from the area after the scan swap.
     - floorplan check of utilization on the placed design
   * - R9
     - A separate root gate for the macros spreads their clock arrivals
       and needs hold buffers beyond budget.
     - serious
     - Each macro is clocked from the leaf of its pin registers; the
       wrapper holds its enables low in shift.
     - hold-buffer area measurement (under 10%)
   * - R10
     - The locked goals hold only at ``POINTS`` = 4.
     - minor
     - The lock is revised with the sizing decision.
     - trial synthesis record at both values
   * - R11
     - RVT clock cells take 160 ps of the 350 ps insertion limit.
     - minor
     - LVT clock cells.
     - insertion and skew measurement at SS and FF
   * - R12
     - The delay-line window was stated too wide.
     - minor
     - None needed, because the design has no delay line.
     - none
   * - S1
     - The last word's bits are spread over many tones (one bit on tones 1
       and 127), so the mapper works 31 cycles after the word is accepted.
     - serious
     - Same fix as R4: the word is accepted when the mapper finishes the
       symbol, so the latency does not depend on the loading.
     - ``sparse`` (one bit on tones 1 and 127, latency asserted)
   * - S2
     - A mark can arrive before the pending profile has reached the core,
       and is then lost.
     - serious
     - Status bit pending landed; the encoder marks only while it is set.
     - ``profiles`` (marking waits on pending landed)
   * - S3
     - A core reset in mid-symbol loses the symbol boundary and the active
       profile.
     - serious
     - After a core reset, words are dropped until one with
       ``s_axis_tuser``, which starts symbol A on the pending profile.
     - ``core_reset``
   * - S4
     - A register reset alone changes the last tone of the profile in use
       and the pending profile.
     - serious
     - The last tone is latched with the active profile at the mark; a
       set marked as defaults keeps the core's pending profile.
     - ``reg_reset``
   * - S5
     - Input paced by pass 1 every 64 cycles while the output needs 68,
       so pairs queue before the output and latency grows.
     - serious
     - Same fix as R5: pair starts are paced to the output slot.
     - ``workload``
   * - F1
     - The trial synthesis gave 67,243 cells at ``POINTS`` = 4 and 51,717
       at 2. The plan takes the size nearest 50,000, but 2 halves the
       throughput (68 cycles a symbol, latency 306) against the locked goals
       of 34 and 184, which are written for 4.
     - serious
     - The specification's goals were restated for two points a cycle (68
       cycles a symbol, latency at most 312 cycles) with the outline of
       193.968 x 121.230 um, and the build moved to ``POINTS`` = 2. Four
       points remain the derivative dmttx4, closed beside the block
       (findings F8 to F11).
     - trial synthesis record synth-02; ``workload``; runs signoff-01,
       signoff-02 and signoff-04
   * - F2
     - With the plan's bump offset of 25 um only two bump rows fall on the
       121 um die of the two-point size, and the static drop reached 8.2%
       in the bank region, where the banks and their pin registers sit.
     - serious
     - Bump centres at (12.5 + 50i, 12.5 + 50j) um, so three rows fall on
       the die, with a denser grid over the banks.
     - sign-off ir; record ir-01
   * - F3
     - The kit's 128x64 abstract puts 52 pins 24 nm from its own M4 supply
       stripes, so a GDS that draws the abstract breaks the M4 spacing
       rule at every one of them.
     - minor
     - The GDS holds the empty macro cells with their outline only, as the
       kit's own merge does, and the module merges the macros' layouts.
     - sign-off drc; record drc-01
   * - F4
     - The functional bench never enters scan mode, so an inverted clock
       on the register tree's group-0 gate and a stuck shift-phase bit
       survived the mutation test.
     - minor
     - An RTL run drives ``scan_mode``, ``scan_en`` and ``scan_clk``
       through shift and capture and judges each group's clock on both
       trees by the registers that it clocks. It is an extra bench,
       because the stitched netlist shifts those registers instead.
     - ``scan_clocks``; sign-off mutants
   * - F5
     - No run raised a second event of one kind while the first was still
       crossing and checked that the bit was set again after a clear, so a
       mutant that drops that event survived.
     - minor
     - The ``events`` run ends with two short symbols, clears ``SHORT``
       as soon as it is seen and requires the second event to set it
       again.
     - ``events``; sign-off mutants
   * - F6
     - Worst hold in shift and capture at FF was +1.0 ps at two points in
       run signoff-01.
     - minor
     - On the current tree the ten worst hold paths of each test mode are
       scan links under one group gate at 8.4 to 10.6 ps, above the flow's
       5 ps repair margin. No change was needed.
     - ``make hold_paths``; run signoff-04, section 4
   * - F7
     - After a core reset the mapper reads profile 0 ahead before the first
       set lands and keeps it until the first marked symbol. The tone-write
       refusals do not cover those reads, so a first symbol on profile 0
       could map tones 0 to 35 from the table as it was before later
       writes, or unknown words after power-up.
     - serious
     - The first marked symbol after a core reset restarts the mapper's
       reads whatever its profile (RTL change after the freeze).
     - ``reset_tone``; interface datasheet, case T4
   * - F8
     - The package fixes the built size at 2, and a sign-off bench may not
       override parameters, so the four-point derivative could not be
       simulated, mutated or compared with its netlists.
     - serious
     - The package takes ``POINTS_BUILT`` from the define
       ``DMTTX_POINTS``, 2 when it is not set, and the derivative's design
       description sets it to 4 (RTL change after the freeze, no logic
       changed).
     - run signoff-08 (the block reproduces its 1.0 figures); sign-off of
       dmttx4
   * - F9
     - At four points the stitch ended chain 11 on
       ``u_cfg_cross.send_out_gain``, a qualified source of the
       configuration crossing, so ``scan_out[11]`` became a second,
       unqualified destination of it in func mode.
     - serious
     - No chain ends on a register that reaches a register of the other
       tree through logic. The two-point chains are unchanged.
     - sign-off crossings of dmttx4 (run signoff-09 failed, signoff-10
       passed); floorplan check
   * - F10
     - At four points the trunk from the north-east pin is 162 um and the
       core tree has 11,600 sinks. With LVT clock cells a small change of
       the stitch moved insertion at SS from 334.4 to 350.2 ps, over the
       limit of 350 ps.
     - serious
     - The tree buffers of the four-point build are SLVT, and its roots and
       core group gates stay LVT, since making them SLVT too cost setup,
       drop margin and twice the SLVT cells after repair (run signoff-11).
       The two-point build keeps LVT.
     - clock check at SS and FF; runs signoff-10 and signoff-11
   * - F11
     - The locked case of the run ``meetings`` expects the pair after each
       ``OUT_GAIN`` trial (case S10) to take the new gain. At four points
       that pair's first beat leaves before the write has crossed, so the
       design correctly sends the old gain and the run fails.
     - minor
     - None in the design. The locked case stays as it is and still fails
       at four points. The case generator writes the meeting case for the
       built size, and dmttx4 runs ``meetings4``, whose S10 delays follow
       the latency and whose pair after a late trial waits for the write.
     - records meetings-01 and meetings-02; ``meetings4``;
       ``tests/generator``
   * - F12
     - From a random start state the schedule assertions judged drawn
       register values at the first edges, because they were disabled only
       while reset was high. The output and pass 1 checks fired at seeds 6
       and 7.
     - minor
     - The assertions of each module hold from the first edge that samples
       its reset high. Synthesis reads no assertion, and the netlists are
       unchanged.
     - record seeds-01
   * - F13
     - At four points the LONG word of each R8 trial arrived 64 cycles
       earlier, so the event was lost in all 30 trials and the outcome in
       which it is set was never seen.
     - serious
     - The R8 waits subtract the pair's 256/``POINTS`` mapper cycles from
       fixed times. At four points 15 trials lose the bit and 15 set it.
     - ``meetings4``; record meetings-02
   * - F14
     - The pair after the last S10 trial at four points waits for the
       write, so it is not judged as a steady pair. The hold keeps a
       register period of margin that the datasheet's bounds alone do not
       require (the latest landing clears that pair by 2.9 cycles).
     - minor
     - None. The margin covers the bench's cycle references, which are
       good to a cycle (F16). The other 35 pairs after a trial are judged
       as steady pairs.
     - ``tests/generator``
   * - F15
     - The four S10 delays that fix an outcome by the datasheet's bounds
       keep 1.9 and 4.9 cycles at four points between the windows, against
       more than 35 at two, and the bench does not hold a trial to its
       outcome (A is free, B ordered against A).
     - minor
     - None. The delays follow the two-point ones by the same rule. Each
       took its outcome at both sizes (trace counts in meetings-02).
     - record meetings-02
   * - F16
     - ``R_WAIT_WORDS`` returns at the edge at which the bench counts the
       last word, which races the count, and the sample point may be one
       cycle later than the generator assumes. Both are the same at both
       sizes.
     - minor
     - None in the locked bench. The landing times seen (21 to 32 cycles)
       lie inside the derived bounds.
     - record meetings-02
   * - F17
     - The generator test compared only the committed files, and missed a
       hold signalled before the write. The interface datasheet named only
       ``meetings``.
     - minor
     - The test pins the delays of both sizes, checks each hold's place and
       every difference between the cases, and fails on a hold signalled
       early. The datasheet names ``meetings4`` (section 9.5).
     - ``tests/generator``; record meetings-02
   * - F18
     - The spare stage skipped a whole free row span when the position
       nearest a cluster's point in it fell in a keep-out, so the flops of
       one cluster at two points stood 18 um from its gates.
     - minor
     - The keep-outs enter every row as occupied spans, and each cell takes
       the nearest free position outside them. The cells of a cluster now
       stand within 3.9 um in x and 2.2 um in y of each other (cell
       origins, both sizes).
     - spare stage report; spare check
   * - F19
     - The merged GDS carried the soft placement blockages on layer 31, a
       number that the kit's layer map does not name. The base-layer check
       refused the real GDS.
     - minor
     - The GDS merge writes no placement blockage, which is no mask layer.
     - base-layer check on the full layout, run eco-01
   * - F20
     - The first cluster grid left a band of about 24 um along every core
       edge where the dense rule never looked, and the rule's unit patterns
       lost their escapes as Tcl list elements, so the tone-table pattern
       matched nothing. The ingress, register port, output unit and tone
       tables, where fixes land, were farther from a cluster (ingress
       20.3 um on average) than the logic as a whole (13.6 um).
     - serious
     - The grid's outer points lie within half a pitch of the edges, edge
       squares count, each dense square gets a cluster at the centroid of
       the units' registers, and the patterns are braced. The ingress is
       now 4.9 and 4.5 um from its nearest cluster on average, against 13.0
       and 12.8 um for all registers (floorplan document, section 6.2).
     - spare stage report by unit
   * - F21
     - Register-tree spare flops went to clusters whose square held eight
       register-tree registers: 14 flops on one group gate, and at four
       points the register port's read-data registers were 131 um from the
       nearest of them.
     - serious
     - Register flops go to clusters until every register-tree register has
       two such clusters within 30 um. At four points the second lies within
       28.2 um of every one, at two points within 35.1 um.
     - spare stage report
   * - F22
     - The first bindings of the trial change missed setup at SS by 10.9
       and 17.0 ps in the flow's timing. The old data input of ``ev_clip``
       arrives late, and the gates that take it were bound 27 to 54 um away
       through two stages.
     - minor
     - A ``near`` key binds a critical gate by its endpoint, and such gates
       are bound first. The change takes the late input through one AND
       stage. AO22 is two to a cluster, since the trial had to take its
       second and third 27 to 35 um away.
     - run eco-01
   * - F23
     - The ECO binder moved an output pin onto a new net without a
       complaint, which gives two drivers. The stage cleared dont_touch on
       the tie nets and left it cleared, and it passed with negative slack.
     - minor
     - The binder refuses output pins, the stage restores each net's flag,
       refuses clock nets, checks one driver on every touched net and stops
       on negative slack in any scene.
     - ``flow/metal_eco.tcl``; doc/eco.rst section 4
   * - F24
     - The equivalence copy renamed used spare flops after it had taken
       stitched clock pins back to their synthesis gates, so a used spare
       flop on another group gate than its reference register would have
       been left unproved.
     - minor
     - Renames come first, and a renamed flop is taken back to its
       reference register's gate.
     - ``tools/equiv.sh``; run eco-01
   * - F25
     - The spare check did not look at a spare flop's clock, and its
       self-test had no case for a wrong clock, an overloaded tie or a tie
       from another cluster.
     - minor
     - The check traces each spare flop's clock to a group gate of its tree,
       and the self-test plants all three faults.
     - spare check (own checks and CI)
   * - F26
     - The first plan said a used spare flop could be stitched onto a chain
       by metal, which neither the binder nor the chain description
       supports.
     - minor
     - The claim is dropped. A used spare flop stays off the chains, and the
       chain description lists it as used.
     - ``scripts/chain_description.py``
   * - F27
     - The kit-map cases of the base-layer check were skipped without a
       failure where the kit is missing.
     - note
     - They fail when the kit's layer map is missing.
     - CI step "base-layer check"
   * - F28
     - A change always starts from the signed-off layout, so two changes do
       not stack.
     - note
     - None. Stated in doc/eco.rst section 1; the next change that needs
       stacking has to start from a released change's database.
     - doc/eco.rst
   * - F29
     - The locked testbench counts a pair from its stream words and pops its
       start only at a first beat, so a muted pair followed by a sent one
       fails the latency check (442 against 312 at two points), a pair with
       only symbol B muted fails as a gap, and a wait for pairs never ends
       on muted pairs.
     - serious
     - The mute stays a symbol's, as the change asks. The case mutes whole
       pairs from a set landing between pairs, ends each muted stretch with
       a core reset and unmutes only with no muted pair in flight. In
       revision B a directed testbench judges every beat through a mute
       inside a pair, an unmute in mid-traffic and the profile switch of
       U4 (interface datasheet, section 10.3).
     - run ``mute`` and ``mute4``; directed mute testbench
   * - F30
     - Case U2 claimed that ``MUTE`` and ``OUT_GAIN`` always apply from the
       same symbol. A gain written after the mute follows in the next set,
       67 to 90 core cycles later, and symbols in between go out unmuted
       with the old gain.
     - serious
     - U2 promises the same symbol only when one set carries both, and
       tells software to write ``OUT_GAIN`` before ``OUT_MUTE``.
     - run ``mute`` (gain written in flight)
   * - F31
     - The first muted and unmuted symbol was given only from ``cfg_load``,
       which the ports do not show, and the meeting table called the order
       never free. With a set in flight the landing can move by up to
       eight register cycles.
     - serious
     - Interface datasheet section 10.1 gives the window from the write's
       accepting edge. Symbols inside it take either value, ordered as in
       S10, and U1 and U6 say so.
     - run ``mute`` (landings outside the window)
   * - F32
     - U8 based its bound on a first set at edge 30 or later, while a set
       sent just before the release (R2) can land by about edge 8.
     - minor
     - U8 gives the earliest first beat from edge 8 (442 and 246), which
       still leaves every symbol after the reset muted.
     - run ``mute`` (write in the first cycle after a core reset)
   * - F33
     - The test-mode text claimed that both resets return three of the
       mute's registers to 0 and that they clock on every test-clock edge.
       The held copy has no reset, the spare flops clock on their group's
       edges, and the unknown mute also reaches ``reg_rdata[0]`` in capture.
     - minor
     - Specification 11.4 and the metal-only changes document, section
       7.3, give the held copy's reload, the group edges and the three
       masked captures. The integration notes require both resets after a
       test.
     - scan shift check of the changed layouts (chains only; capture is
       not simulated)
   * - F34
     - The claim that no locked case writes a one to 0x0006 was true but
       gave no account of the write of 0x5A5A5A5C there, which now sends a
       set.
     - note
     - The metal-only changes document, section 7.4, records the scan and
       why no locked case's DAC data change.
     - every locked run on the changed RTL and netlists
   * - F35
     - The defaults row of specification 8.4 listed only the sequence bit,
       the last tones and ``OUT_GAIN``, while the core takes ``MUTE`` from
       every set.
     - minor
     - Specification 11.1 adds ``MUTE`` to that row.
     - run ``mute`` (register reset with the mute set)
   * - F36
     - The failing equivalence case of run eco-01 did not decide on the
       logic: the proof against the unchanged RTL failed only because the
       used spare flops had no partner register.
     - serious
     - A scratch copy of the mute change with one source on the wrong bit
       must fail the own equivalence and the sign-off command's ``equiv``
       and ``rtl``.
     - run eco-03
   * - F37
     - The project's own base-layer check duplicated the sign-off
       command's ``[frozen]`` check of ``base_layers`` and ``layers``.
     - minor
     - The script and its CI cases are removed. Each change's sign-off
       configuration holds a ``[frozen]`` table, and the stage keeps only
       its stop on a changed instance.
     - sign-off of ``dmttx_mute`` and ``dmttx4_mute``
   * - F38
     - With the spares at two points the SLVT share rose from 10.7% to
       15.3% (run signoff-14), as timing repair swapped some 2,800 more
       cells on the changed placement. Threshold voltage is in the base
       layers, so no metal-only change can take it back.
     - minor
     - None in release 1.4. Listed in the README as a known limit, with its
       leakage, for the next base-layer revision.
     - README, known limits
   * - F39
     - A port gate in front of each macro clock pin, and a request gate in
       front of the bank pin registers, add a gate stage to the latest
       sinks. An ICGx2 drives the 25 fF macro pin in 82 ps at SS against
       42 ps for the leaf buffer it replaces, which would take the core
       insertion over 350 ps.
     - serious
     - The clock-tree script makes each port gate an ICGx4 and hangs it two
       tree stages above the leaf of the macro's pin registers (clocking
       document section 2). Hung one stage above, the macro pins came to
       363.2 ps at SS (run cts-06).
     - clock check at SS and FF, runs cts-06 and cts-07 and the final
       layouts of both sizes
   * - F40
     - The port gate is hung on the branch of the ungated pin registers
       (read data and enables), while 140 of the 142 macro inputs are
       launched behind the request gates. A port gate hung inside a
       request-gated branch would lose the last access of every burst.
     - serious
     - The tree script stops if the net that takes a port gate does not
       trace back to the gate's own group clock without a gate between.
       Hold at the macro inputs is repaired and judged at FF by the
       sign-off command, and the hold-buffer share by the clock check.
     - sign-off timing at FF; clock check hold-buffer share
   * - F41
     - At four points the banks are busy in 94 to 100% of the workload's
       cycles, so gating the ports saves about 7.3 mW and the goal of
       142.5 mW (release 1.4 less 10%) cannot be met by this change.
     - serious
     - The power document (section 9) derives 150.9 mW at four points and
       97.1 mW at two. The four-point goal is the derived figure plus 3%,
       155.4 mW. The saving rests on the kit's register-file Liberty, which
       charges every clock edge, and is an estimate.
     - sign-off power of both sizes
   * - F42
     - The port gates' test enable was tied low in the RTL, while the scan
       stage connects every functional gate's test enable to ``scan_en``,
       so RTL and netlist differed in shift.
     - minor
     - The RTL connects the port gates' test enable to ``scan_en``, as for
       every functional gate. In shift the macros see each shift edge of
       their group with both enables low, so they neither read nor write.
     - scan shift check of the final netlists
   * - F43
     - The SLVT goals (10.7% at two points, 9.0% at four) lie at or below
       the release 1.4 shares (15.3%, 9.0%).
     - minor
     - A threshold-voltage recovery step after routing moves SLVT cells with
       setup slack above a 20 ps floor to LVT (ECO stage).
     - clock check SLVT goal of both sizes
   * - F44
     - The run ``scan_clocks`` gives unknown DAC data in four-state
       simulation, on the release 1.4 RTL as on revision B.
     - note
     - Known since release 1.0 and traced in run xtrace-01: the case leaves
       tone-table entries above the last tone unwritten, and a zero level
       times an unknown gain is unknown in four-state arithmetic. The run
       passes in two-state simulation, as the sign-off command's bench runs
       it. Listed as a known limit.
     - run xtrace-01; README, known limits
   * - F45
     - The stream input and front end had no means of their own: the trial
       left ``u_front.u_ingress.ready`` at -25 ps at the tree stage, ten
       ingress endpoints fed by ``s_axis_tuser`` or ``s_axis_tlast`` were
       under 88.8 ps in release 2.0, and two hold buffers for the short
       ``s_axis_tvalid`` path sat on ``ready``'s data pin (42 ps at TT).
     - serious
     - The plan lists the class with its endpoints and a fallback (move the
       hold delay onto the ``s_axis_tvalid`` branch). The layout's repair
       put the hold buffer on that branch and closed the class at +18.9 ps,
       the grade's worst setup path (clocking document, section 6.8).
     - sign-off setup at SS and hold at FF, run signoff-22;
       ``setup_classes``
   * - F46
     - The plan gave the grade's tree no figure, while the recovery step had
       moved 638 of dmttx4's 858 tree buffers to LVT after the tree was
       balanced, which the clocking document did not say, and registers
       sized up after the tree load its leaves more.
     - serious
     - The clocking document (sections 1, 2.2 and 6.3) states the recovery's
       effect on the tree and plans the grade to release 2.0's 340 ps. The
       grade's recovery gave back nothing, its 848 tree buffers stay SLVT,
       and its insertion is 334.9 ps at SS and 207.6 ps at FF.
     - clock check at SS and FF, run signoff-22
   * - F47
     - Every sign-off mode holds ``scan_en``, so no sign-off session times
       it, and the grade's flow no longer holds it to the functional 222 ps
       either, while the plan said that sign-off kept that budget.
     - serious
     - The plan and the flow constraints say that no sign-off mode times
       ``scan_en``. The own scan-enable check times it at every build in the
       test constraints with 2 ns on ``scan_clk`` (setup at SS, hold at FF),
       and failed once with 4.95 ns outside the block. The grade misses the
       functional 222 ps on ``clk_core`` by up to 108.8 ps, which is listed
       in the README.
     - scan-enable check (own checks), run signoff-22
   * - F48
     - At the grade's power the block leaves the module almost none of the
       drop budget (0.03 to 0.09 points on VSS by the derivation, against
       0.37 for dmttx4), and the bump shifts that the integration notes allow
       for dmttx4 would take the grade over 2.4%.
     - serious
     - The grade's drop is 2.38% on VSS (run signoff-22), 0.02 points inside
       the limit. The integration notes (section 12) give the module's
       share and the bump study of the grade, and state that the grade is not
       a drop-in replacement for dmttx4 as far as the module's drop goes. No
       grid change was made, since the grid is shared with dmttx and dmttx4.
     - sign-off IR, run signoff-22; ``make POINTS=4 GRADE=1250 ir_bumps``
   * - F49
     - At 0.8 ns the register clock is exactly 12.5 core periods, so the bench
       sees two phases of ``clk_reg``, and some locked cases lose the margins
       that made them hold for any phase: in ``mute_directed4`` pair 35's
       defaults set lands 187.25 to 214.25 cycles after its start against a
       take bound of 205, ``mute4`` U3 lands across symbol A's take, and
       ``meetings4`` S10 keeps -0.25 cycles instead of 3.
     - serious
     - Every locked case passes unchanged at 0.8 ns, so none resolves
       differently at the bench's phase and none is pending. The generator
       writes ``mute4_1250`` and ``meetings4_1250`` for 0.8 ns, which run
       beside the locked cases. The directed bench picks its case by size
       alone and cannot take a grade-timed one, and at 0.8 ns its generator
       finds no delay for pair 35 with a 4-cycle margin. Listed in the README.
     - extra runs ``mute4_1250`` and ``meetings4_1250`` of dmttx4_1250;
       generator test
   * - F50
     - The list of classes that need work left out the other datapath
       (-55.7 ps at 800 ps with release 2.0's logic), the twiddle table and
       the register port, which fell under the plan's own 25 ps need.
     - moderate
     - The plan lists every class, with its figure at 800 ps and after
       layout (clocking document, sections 6.2 and 6.8).
     - ``setup_classes`` on the final layout, run signoff-22
   * - F51
     - The plan split the clock term into 28 ps of derate and 15 ps of branch
       difference, where the worst rotator path has about 19 ps of shared
       derate returned by pessimism removal, 16 ps of unshared derate and
       7 ps of branch difference, and the worst output-scale path lies in one
       branch. The table's figures came from the flow's timer, 7 ps under
       the sign-off command's.
     - moderate
     - The plan gives the corrected split and names the timer and
       parasitics of its table.
     - clocking document, sections 6.1 and 6.2
   * - F52
     - The SLVT estimate counts one path an endpoint, so it is no bound, and
       the plan did not give the trial's share.
     - moderate
     - The plan calls the count a scale and gives the trial's share (10.6%
       at the tree stage). The grade ends at 12.1%, by unit in the clocking
       document (section 6.8).
     - clock check SLVT share, run signoff-22
   * - F53
     - The integration notes' four-point pin table was out of date for
       ``scan_en`` and ``clk_reg``, and the DAC's 355 ps inside the block left
       out the uncertainty.
     - minor
     - The integration notes take the pins from the release 2.0 abstract,
       and the plan gives the DAC 328 ps inside the block.
     - pin comparison (own checks and CI)
   * - F54
     - The compact build's drop estimate took run ir-03's 12.5 um east
       ratios, but relative to the tables the bumps move about 25 um east,
       ir-03 ran on the release 1.1 layout, whose VDD ratio goes the other
       way from the release 2.0 family's, and two middle banks have the
       other rail's bump over 40 um away.
     - serious
     - The compact build's own sign-off decides: 1.76% on VDD and 2.19% on
       VSS at 151.1 mW, within 2.4%, against the plan's 1.57% and 2.20%.
       The power document (section 11.5) gives the worst nodes, and the
       integration notes (section 14) give the module's share and the bump
       study of the compact build.
     - sign-off IR, run signoff-23; ``make POINTS=4 OUTLINE=c ir_bumps``
   * - F55
     - The plan took dmttx4's 340.0 ps as a figure of an SLVT tree, where it
       comes after threshold recovery moved most tree buffers to LVT, and
       21 ps of it came after the tree stage, so an estimate of 330 to
       340 ps at the tree stage could end over 350 ps.
     - serious
     - The plan's text is corrected (floorplan document, section 7.5). The
       clock check of the compact build's sign-off measures the final
       insertion and skew at SS and FF (section 7.8).
     - clock check, run signoff-23
   * - F56
     - The starting utilization left out the spare cells (62.3%, not
       61.3%), the halo in reserve gives 58.2%, not 57.4%, the floorplan
       check's band was widened to 58 to 70% without saying so in its
       output, and the open item stood under a key with colons.
     - serious
     - The plan's figures are corrected (floorplan document, section 7.1).
       The floorplan check prints that the compact band departs from the
       specification's 53% (from the record commit of release 2.2 on; the
       release commit's wrapper filtered the note out), and the departure
       is listed in
       ``signoff/pending`` under ``floorplan_check_dmttx4_c`` with its
       figure. The outline is the specification's die area and stays.
     - floorplan check on the placed layout (CI) and the routed one (run
       signoff-23)
   * - F57
     - Routability had no gate and no fallback beyond a narrower halo,
       which does not relieve the bank channels' mouths, and the strip
       widths compared different edges (about 11% narrower, not a fifth).
     - moderate
     - The strip widths are corrected (floorplan document, section 7.3).
       The trial global route after detailed placement is read as the gate:
       119% at the tightest area and 0.3% of the die above 100%, within
       place-06's 120% and 1.6%. Soft blockages over the channel mouths are
       the named fallback; the first layout routed with no violation, so
       none was needed.
     - trial global route of detailed placement and routing check, run
       signoff-23
