# pencader-dmttx

dmttx is the transmit DSP of one DMT optical lane: a 32-bit AXI4-Stream
input, a QAM mapper with a tone table of eight loading profiles, Hermitian
packing of two real symbols into one 256-point complex IFFT in two radix-16
passes, a 16-sample cyclic prefix and an 8-bit DAC port that carries eight
samples a beat. It is one flat block in ASAP7 with fourteen register-file
macros and full scan in four staggered shift groups, closed at 1.125 GHz
(SS, 0.63 V, 100 C). It is built at two sizes from the same sources:

| Build | Points a cycle | Throughput | Outline | Sign-off configuration |
|---|---|---|---|---|
| `dmttx`, the block | 2 | 68 cycles a symbol (4.5 GS/s) | 193.968 x 121.230 um | `signoff/dmttx.toml` |
| `dmttx4`, the derivative | 4 | 34 cycles a symbol (9 GS/s) | 212.112 x 132.570 um | `signoff/dmttx4.toml` |

![dmttx after routing, standard cells coloured by unit](runs/final.png)

The picture shows the routed block with each standard cell coloured by the
unit it belongs to (`scripts/unit_picture.py`, run signoff-05). The stream
enters the ingress at the north edge, the mapper runs along the north, the
Hermitian builder sits beside the PAIR banks in the north-west, pass 1 fills
the centre and east, pass 2 the west and centre-south, and the output stage
sits over the DAC pins in the south. The four-point derivative has the same
arrangement on its larger die ([runs/final4.png](runs/final4.png), run
signoff-10), where pass 1 takes 43% of the cell area.

## Targets

The following table gives each target of the specification against the
block's measured figure, from run signoff-05 on commit cd255a2. Runs
signoff-08 (commit 231be31), release 1.1 (commit 8dd8cff) and signoff-13
with release 1.2 (commit eafc6da) reproduced every figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 888.8 ps, 27 ps setup uncertainty, 5% OCV | worst setup slack +28.6 ps, all modes at SS, TT, FF | signoff-05 |
| hold at SS, TT and FF, func, shift, capture | 8 ps uncertainty | worst hold slack +9.9 ps | signoff-05 |
| I/O budgets | stream 355/400 ps, DAC 445 ps, register 4 ns | met in every mode and corner | signoff-05 |
| core clock insertion | at most 350 ps | 336.4 ps SS, 203.8 ps FF | signoff-05 clock check |
| core clock skew | at most 80 ps | 36.6 ps SS, 31.1 ps FF | signoff-05 clock check |
| shift stagger | at least 1.0 ns | 4.87 ns SS, 4.92 ns FF | signoff-05 clock check |
| scan chains | 16 in 4 groups, within 2% | 642 to 643 cells (0.16%), 4 lockup latches | signoff-05 floorplan check |
| static IR, workload | 3% at 1.25 times (2.4% at 1.0) | VDD 1.72%, VSS 2.05% at 1.0 | signoff-05 |
| static IR, shift with random fill | 3% at 1.25 times | VDD 0.134%, VSS 0.142% | signoff-05 shift IR check |
| SLVT share | at most 32% of cells | 10.7% | signoff-05 clock check |
| hold buffers | under 10% of cell area | 5.0% | signoff-05 clock check |
| latency, last word to first prefix beat | at most 312 cycles | 306 cycles, every pair | signoff-05 bench |
| throughput | 68 cycles a symbol | 68 | signoff-05 bench |
| outline | 193.968 x 121.230 um (23,514 to 23,516 um2) | 23,514.7 um2 | signoff-05 |
| size | about 50,000 cells, at most 100,000 | 51,128 synthesized, 59,621 placed | signoff-05 |
| power, workload | none set | 139.9 mW at TT, 98.9 mW of it in the macros | signoff-05 |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 | signoff-05 |
| coverage | 90% of lines and branches | 100%, 100% | signoff-05 |
| mutants | 85% of all, 70% of control | 30 of 30 and 19 of 20 with the extra runs, 28 of 30 and 19 of 20 by the design's own bench | signoff-05, release-1.0 |

### dmttx4

The following table gives the derivative's figures against the same
targets, with its own goals of 34 cycles a symbol and a latency of at most
184 cycles, from run signoff-12 (`make POINTS=4 signoff` on commit eafc6da,
SIGNOFF PASS, OWN CHECKS PASS). Every layout figure equals that of run
signoff-10 (commit d7b0b2e).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 888.8 ps, 27 ps setup uncertainty, 5% OCV | worst setup slack +29.3 ps, all modes at SS, TT, FF | signoff-12 |
| hold at SS, TT and FF, func, shift, capture | 8 ps uncertainty | worst hold slack +8.5 ps | signoff-12 |
| I/O budgets | stream 355/400 ps, DAC 445 ps, register 4 ns | met in every mode and corner | signoff-12 |
| core clock insertion | at most 350 ps | 314.0 ps SS, 199.0 ps FF | signoff-12 clock check |
| core clock skew | at most 80 ps | 36.6 ps SS, 27.8 ps FF | signoff-12 clock check |
| shift stagger | at least 1.0 ns | 4.91 ns SS, 4.94 ns FF | signoff-12 clock check |
| scan chains | 16 in 4 groups, within 2% | 765 to 766 cells (0.13%), 4 lockup latches | signoff-12 floorplan check |
| static IR, workload | 3% at 1.25 times (2.4% at 1.0) | VDD 2.11%, VSS 2.11% at 1.0 | signoff-12 |
| static IR, shift with random fill | 3% at 1.25 times | VDD 0.165%, VSS 0.153% | signoff-12 shift IR check |
| SLVT share | at most 32% of cells | 8.6% | signoff-12 clock check |
| hold buffers | under 10% of cell area | 4.4% | signoff-12 clock check |
| latency, last word to first prefix beat | at most 184 cycles | 174 cycles, every pair | signoff-12 bench |
| throughput | 34 cycles a symbol | 34 | signoff-12 bench |
| outline | 212.112 x 132.570 um (28,119 to 28,121 um2) | 28,119.7 um2 | signoff-12 |
| size | none set for the derivative | 66,849 synthesized, 75,761 placed | signoff-12 |
| power, workload | none set | 158.0 mW at TT, 98.8 mW of it in the macros | signoff-12 |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 | signoff-12 |
| coverage | 90% of lines and branches | 100%, 100% with the extra runs `scan_clocks` and `meetings4`, 99.8%, 99.8% by the design's own bench | signoff-12 |
| mutants | 85% of all, 70% of control | 30 of 30 and 19 of 20 with the extra runs, 28 of 30 and 19 of 20 by the design's own bench | signoff-12 |

### Mutant counts

The sign-off command draws 30 mutants over all modules and 20 more in
control logic (state machines, counters, enables, resets and one-bit
outputs) from the RTL with its default seed. A mutant counts as caught when
any run fails or hangs on it. Outside a release the runs are the design's
twelve bench runs and the two extra runs, `scan_clocks` and the meeting case
of the size (`meetings` for the block, `meetings4` for the derivative), and a
release counts the design's bench alone. The derivative's draw gives the
same counts as the block's. For the block, all 30 of the first
draw are caught with the extra runs, and 28 without them, because the two
scan mutants of review finding F4 are caught only by `scan_clocks`. Of the
20 control mutants 19 are caught either way, and the one survivor is the
mapper mutant described under Status, which is equivalent. So "30 of 30,
19 of 20" and "28 of 30, 19 of 20" are the same draw counted with and
without the extra runs.

## Status

Signed off at both sizes. For the block, `make signoff` from a fresh clone
of commit cd255a2, with an empty build folder, gave SIGNOFF PASS in func,
shift and capture at SS, TT and FF, and every own check passed (run
signoff-05). The RTL is frozen with the outline above. Two later changes
left the logic as it was: at commit eb6de08 the package takes the built size
from a define (review finding F8), and at commit e043365 the schedule
assertions hold from the first reset on (finding F12, run seeds-01). The
synthesized netlists stayed byte-identical, and the block reproduced every
recorded figure (runs signoff-08 and signoff-13). `make views` writes every hand-off view, and runs views-02
and views-03 compare the timing models with flat timing at each size. The
integration notes give what the module needs at either size.

For the derivative dmttx4, `make POINTS=4 signoff` from a fresh clone of
commit eafc6da gave SIGNOFF PASS and OWN CHECKS PASS (run signoff-12), and
its release run SIGNOFF PASS. The locked meeting case is timed for the
two-point latency and fails at four points (finding F11, run meetings-01),
so the case generator writes the meeting case for the built size and the
derivative runs `meetings4` as its extra run (run meetings-02). Both planted
gain faults of that record are caught at both sizes. `signoff/pending` is
empty. Closing dmttx4 also needed a stitch rule (finding F9) and SLVT
clock-tree buffers at four points (finding F10). The frozen RTL starts at
51.7% utilization in the four-point outline and 52.4% in the block's,
against the 53% from which both outlines were derived (floorplan document,
section 2.1).

The points below are known limits of what was checked.

- Timing and power through the register-file macros rest on the kit's
  typical-only views with a 10% derate, and the macros' power is the
  specification's figure, so those paths, the power and the drop are
  estimates. The DRC deck samples 52 of the block's 260 windows and 62 of
  the derivative's 308.
- The sign-off command's RTL-to-netlist comparison rests 1,201 of 33,425
  compare points (1,763 of 39,413 at four points) on random simulation
  (runs signoff-13 and signoff-12). The
  project's own equivalence check, which fails on any point it cannot
  prove, passed on the RTL, synthesized and placed netlists at both sizes
  with scan held off.
- Every one of the 29 meeting cases of the interface datasheet (section 9)
  is exercised by a bench run. Three are checked only in part (S4, R4, R5),
  and 18 rest on the extra meeting run alone. The sign-off command takes
  at most twelve bench runs, the design has twelve, and a thirteenth was
  refused (`bench/runs: 13 runs (at most 12)`, run meetings-01), so
  neither meeting run is simulated on any netlist or counted at a release.
- Review of the four-point meeting case left three weaknesses, none of
  which the locked bench lets the case remove (review findings F14 to F16,
  run meetings-02). The pair after the last `OUT_GAIN` trial at four points
  waits for the write, so it is not judged as a steady pair. The four
  trials that fix an outcome keep as little as 1.9 cycles to their bound at
  four points, and the bench does not hold them to that outcome, so the
  trace counts show that each outcome occurs. The bench's word count races
  the register director's wait on it by a cycle at both sizes.
- At four points the bench run `workload` does not reach a planted fault
  that lets a pair start 8 cycles before its output slot. The runs `sparse`
  and `errors` catch it (run seeds-01).
- In the four-state simulator the run `scan_clocks` ends with unknown DAC
  data. The first unknown is a tone-table word that the run never writes
  (profile 1, tones 4 to 127, above its last tone). The mapper multiplies
  the zero level of such a tone by the stored gain, and an unwritten gain
  makes the product unknown, which spreads through both IFFT passes to
  every sample. The hardware output does not depend on those words, and the
  same cases with a randomly filled table pass at both sizes, but a
  four-state module simulation must write all 128 entries of each active
  profile (run xtrace-01, integration notes). In shift, bank writes are held
  off, so the scan pair of that run also carries unknown or stale data. At
  four points that alone makes the run's shift check of the DAC port fail in
  the four-state simulator once the tone table is filled. Sign-off
  simulates two-state and passes.
- One control mutant survives: the mapper's `fire` inverted as the enable of
  `field_b` (`rtl/dmttx_mapper.sv`). It is equivalent. `field_b` is read only
  in the cycle after a fire, and `symbol_b` changes only at the end of a
  finish cycle. The cycle after a finish never fires, because the ingress
  clears its open symbol on finish and cannot load a new first word in the
  finish cycle, so the register always holds the fire cycle's value when it
  is read.
- The two scan mutants (an inverted clock on the register tree's group-0
  gate and a stuck shift-phase bit) are caught only by the RTL run
  `scan_clocks`, which is an extra bench because the stitched netlist shifts
  the registers that it watches.
- A status-crossing mutant that drops a second event of one kind while the
  first is still crossing survived until the `events` run was extended. The
  interface datasheet (section 6.3) allows a merge but no loss: "Events of
  one kind that follow each other within that time are merged into one
  setting of the bit, and none is lost."
- An earlier draw at four points (run signoff-02) left a survivor that holds
  the pass-1 engine's `early_valid` at 1. It only lets `twiddle_index` load
  in idle cycles as well, and the idle-cycle products are never used. The
  current draw does not contain it.
- The sign-off command's single clock-skew figure (78.1 ps for the block,
  49.8 ps for the derivative) is the spread of `scan_clk` over both trees
  in the test modes, not the core tree's skew, which the clock check
  measures (clocking document, section 5).
- The hand-off SDC files name register clock pins inside the block as the
  reference of the port budgets, so they serve flat timing of the module and
  not the timing models.
- Pass 1 and pass 2, and the two radix-16 engines of the two sizes, share
  sequencing and datapath code that the library's duplicates tool reports,
  as it reports the reset flag of the schedule assertions, which five
  modules repeat. The RTL is frozen, so the code stays as it was signed off.

## Release 1.2

Release 1.2 is commit eafc6da (tag `v1.2`), recorded in
`runs/release-1.2.rst`. Two fresh clones of it with empty build folders ran
`make signoff` and then `signoff run --release` at each size.

| Build | `make signoff` | `signoff run --release` | Own checks |
|---|---|---|---|
| dmttx | SIGNOFF PASS, record 19 of 19 (run signoff-13) | SIGNOFF PASS, record 19 of 19 | OWN CHECKS PASS |
| dmttx4 | SIGNOFF PASS, record 19 of 19 (run signoff-12) | SIGNOFF PASS, record 19 of 19 | OWN CHECKS PASS |

Signed off: the block dmttx and the derivative dmttx4, each in func, shift
and capture at SS, TT and FF, with their hand-off views. The block's
figures equal those of release 1.0 and run signoff-05, and the derivative's
those of run signoff-10, so `runs/signoff.csv` was not renewed. Since
release 1.1 the derivative runs its own meeting case (`meetings4`, run
meetings-02), the schedule assertions hold from the first reset on (run
seeds-01), and the netlists at both sizes are unchanged. Listed open: the
known limits in the status section above. CI (`bash .ci/run`) passed its 18 steps on the release commit.

Release 1.1 (commit 8dd8cff, tag `v1.1`, `runs/release-1.1.rst`) signed
off the block and released dmttx4 with SIGNOFF OPEN on its meeting case.
Release 1.0 (commit 003805b, tag `v1.0`, `runs/release-1.0.rst`) signed off
the block alone, with the same figures.

## Build and test

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python with NumPy and the ASAP7 platform of the installed flow
scripts (`$FLOW_HOME/platforms/asap7`), besides the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names, with the step that each one runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, the case generator against the committed cases, sign-off of sources, bench, coverage and mutants, flow through placement, equivalence, early sign-off, floorplan and reset checks, then for dmttx4 its design description, sign-off of sources, bench, coverage and mutants, flow through placement, equivalence, early sign-off, floorplan and reset checks; it counts the steps that pass and fail and exits non-zero on any failure |
| `python3 tests/gen_cases.py [--points 4]` | writes the bench's cases from the reference model, with the meeting case timed for the size (`meetings4` at four points) |
| `make` | synthesis to GDS, the hand-off views, the clock check and the layout pictures |
| `make views` | GDS, abstract, netlist, chain file, SPEF, SDC of each mode and timing models |
| `make model_compare` | the timing models against flat timing of the routed block |
| `make signoff` | the whole flow, `signoff run signoff/dmttx.toml` and the own checks |
| `make POINTS=4 signoff` | the same for dmttx4, with `signoff/dmttx4.toml` |
| `make own_checks` | equivalence, four-state reset check, scan shift simulation, clock, floorplan and shift IR checks |
| `make hold_paths` | the ten worst hold paths of each mode at FF, by class |
| `make POINTS=4 ...` | any target at four points a cycle, in `build/flow/points4` |

The folder `build/` may be a link to a cache; every result is rebuilt from
committed files. With a `PATH` that lacked the Python and flow set-up, the
test command printed `1 passed, 17 failed` and exited with status 1 (commit
eafc6da). A full run passed its 18 steps in 10 min 39 s on this machine, beside
a sign-off run. Release 1.1 took 7 to 13 minutes for 17 steps, and the
coverage and mutant checks added to the dmttx4 step took 137 s.

## Documents

The specification is [doc/specification.rst](doc/specification.rst), the
port and register datasheet [doc/interface.rst](doc/interface.rst), the
integration notes [doc/integration.rst](doc/integration.rst) and the review
of the plan [doc/design_review.rst](doc/design_review.rst). The floorplan,
clocking, scan and power documents are in `doc/`, and the run records in
`runs/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, with `rtl/macros/` holding the register-file models |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | testbench, generated cases with their generator, model tests |
| `constraints/` | SDC of the modes func, shift and capture, and of the flow |
| `flow/`, `tools/` | layout flow by stage, and the tool layer |
| `scripts/` | the project's own checks, views and pictures |
| `signoff/` | sign-off configurations of dmttx and dmttx4, their shared settings, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design description of dmttx4, written from `design.json` by `scripts/design_variant.py` |
| `doc/` | specification, interface, floorplan, clocking, scan, power, integration, review |
| `runs/` | run table, run records, recorded sign-off figures, pictures |
