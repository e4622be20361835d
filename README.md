# pencader-dmttx

dmttx is the transmit DSP of one DMT optical lane: a 32-bit AXI4-Stream
input, a QAM mapper with a tone table of eight loading profiles, Hermitian
packing of two real symbols into one 256-point complex IFFT in two radix-16
passes, a 16-sample cyclic prefix, an output mute and an 8-bit DAC port that
carries eight samples a beat. It is one flat block in ASAP7 with fourteen
register-file macros and full scan in four staggered shift groups, closed at
1.125 GHz (SS, 0.63 V, 100 C). Its base layers carry spare cells, so that a
late functional fix can be made in metal alone. It is built at two sizes
from the same sources, and the four-point size also as a 1.25 GHz grade and
in a compact outline for abutted rows:

| Build | Points a cycle | Throughput | Outline | Sign-off configuration |
|---|---|---|---|---|
| `dmttx`, the block | 2 | 68 cycles a symbol (4.5 GS/s) | 193.968 x 121.230 um | `signoff/dmttx.toml` |
| `dmttx4`, the derivative | 4 | 34 cycles a symbol (9 GS/s) | 212.112 x 132.570 um | `signoff/dmttx4.toml` |
| `dmttx4_1250`, its 1.25 GHz grade | 4 | 34 cycles a symbol at 800 ps (10 GS/s) | 212.112 x 132.570 um, the pins of `dmttx4` | `signoff/dmttx4_1250.toml` |
| `dmttx4_c`, its compact build | 4 | 34 cycles a symbol (9 GS/s) | 200.000 x 125.000 um, four bump pitches, `dmttx4`'s pin order | `signoff/dmttx4_c.toml` |

![dmttx after routing, standard cells coloured by unit](runs/final.png)

The picture shows the routed block with each standard cell coloured by its
unit and the spare clusters in black (run signoff-24): the ingress and
mapper along the north edge, the Hermitian builder beside the PAIR banks in
the north-west, pass 1 in the centre and east, pass 2 in the west and
centre-south, and the output stage over the DAC pins. The derivative
([runs/final4.png](runs/final4.png), run signoff-25) has the banks and
tables in the same places on its larger die, with pass 1 in the centre and
east and pass 2 along the west and south-west. The grade
([runs/final4_1250.png](runs/final4_1250.png), run signoff-26) is placed the
same way. The compact build ([runs/final4_c.png](runs/final4_c.png), run
signoff-27) keeps the bank block in the west and fills the narrower centre
and east with pass 1.

For a module that abuts eight lanes in a row under one bump array, the
compact build is the four-point build to take: at 200 um every lane sees
the bumps as built. In an abutted row of dmttx4 or its grade the lanes see
the bumps at other offsets, and by the existing bump studies two lanes of
dmttx4 and three of the grade exceed the drop limit (integration notes,
sections 13 and 14).

## Targets

The following table gives each target of the specification against the
figures of revision C: runs signoff-24 to signoff-27, in which each build
was laid out again from synthesis with the RTL of commit 8dc8a4b, the dmttx
layout with the flow before commit d571c21, which changes nothing at two
points, and the four-point layouts with the flow of that commit (run record
signoff-24). The dmttx bench figures come from the bench runs in the
simulator, which stand in for the sign-off command's bench check there (run
record function-01). Release 2.2's figures stand in run records signoff-20
to signoff-23.

| Target | Limit | dmttx, run signoff-24 | dmttx4, run signoff-25 | dmttx4_1250, run signoff-26 | dmttx4_c, run signoff-27 | Check |
|---|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 888.8 ps (800 ps for the grade), 27 ps setup uncertainty, 5% OCV | worst setup slack +24.9 ps, all modes at SS, TT, FF | +25.8 ps | +22.8 ps | +16.0 ps | sign-off command |
| hold at SS, TT and FF, func, shift, capture | 8 ps uncertainty | worst hold slack +7.4 ps | +9.2 ps | +8.3 ps | +9.4 ps | sign-off command |
| I/O budgets | stream 355/400 ps, DAC 445 ps, register 4 ns | met in every mode and corner | met | met | met | sign-off command |
| core clock insertion | at most 350 ps | 346.9 ps SS, 205.5 ps FF | 335.9 ps SS, 208.6 ps FF | 321.6 ps SS, 202.9 ps FF | 319.5 ps SS, 201.9 ps FF | clock check |
| core clock skew | at most 80 ps | 49.3 ps SS, 31.8 ps FF | 38.4 ps SS, 29.9 ps FF | 36.4 ps SS, 27.8 ps FF | 34.4 ps SS, 25.1 ps FF | clock check |
| shift stagger | at least 1.0 ns | 4.87 ns SS, 4.93 ns FF | 4.88 ns SS, 4.93 ns FF | 4.89 ns SS, 4.93 ns FF | 4.89 ns SS, 4.93 ns FF | clock check |
| scan chains | 16 in 4 groups, within 2% | 651 to 652 cells, 4 lockup latches | 775 to 776 cells, 4 lockup latches | 775 to 776 cells, 4 lockup latches | 775 to 776 cells, 5 lockup latches | floorplan check |
| static IR, workload | 3% at 1.25 times (2.4% at 1.0) | VDD 1.17%, VSS 1.45% at 1.0 | VDD 1.82%, VSS 2.13% | VDD 2.04%, VSS 2.22% | VDD 1.80%, VSS 2.18% | sign-off command |
| static IR, shift with random fill | 3% at 1.25 times | VDD 0.126%, VSS 0.167% | VDD 0.181%, VSS 0.149% | VDD 0.202%, VSS 0.167% | VDD 0.157%, VSS 0.156% | shift IR check |
| SLVT share | at most 32% of cells; goal 10.7% (9.0% for dmttx4) | 3.0% | 3.7% | 5.5% | 4.3% | clock check |
| hold buffers | under 10% of cell area | 5.5% | 3.9% | 4.6% | 3.6% | clock check |
| latency, last input bit to first prefix beat | at most 312 cycles (184 at four points) | 306 cycles from t0 in every run; at most 308 from the last bit over 107 pairs | 174 from t0; at most 175 from the last bit | 174 from t0 (139.2 ns); at most 175 from the last bit | 174 from t0; at most 175 from the last bit | bench (the simulator's runs for dmttx), latency bench |
| throughput | 68 cycles a symbol (34 at four points) | 68 (the simulator's runs) | 34 | 34 | 34 | bench |
| outline | 193.968 x 121.230 um (23,514 to 23,516 um2), 212.112 x 132.570 um (28,119 to 28,121 um2), 200 x 125 um for dmttx4_c (24,999 to 25,001 um2) | 23,514.7 um2 | 28,119.7 um2, pins equal to release 2.0's | 28,119.7 um2, pins equal to dmttx4's | 25,000.0 um2, pins in dmttx4's order on the same edges and layers | sign-off command, pin check |
| size | about 50,000 cells, at most 100,000 (none set for dmttx4) | 52,036 synthesized, 62,342 placed, spares included | 67,338 synthesized, 77,408 placed | 70,058 synthesized, 80,861 placed | 67,338 synthesized, 76,854 placed | sign-off command |
| power, workload at TT | goal 113.2 mW (155.4 mW for dmttx4, 176.7 mW for the grade, 156.0 mW for dmttx4_c) | 96.2 mW, 55.8 mW of it in the macros | 152.6 mW, 91.6 mW in the macros | 168.4 mW, 99.5 mW in the macros | 152.2 mW, 91.5 mW in the macros | sign-off command |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off command |
| coverage | 90% of lines and branches | 100%, 100%; 99.8%, 99.8% by the design's own bench | the same | the same | the same | sign-off command |
| mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20 with the extra runs, 28 of 30 and 18 of 20 by the design's own bench | 29 of 30 and 19 of 20, 28 of 30 and 19 of 20 by the design's own bench | the same as dmttx4 | the same as dmttx4 | sign-off command |

## Status

Revision C mends three defects of the RTL of revision B: a pair of a
lightly loaded profile missed the latency limit after its last input bit,
the stream and register ports accepted transfers after their reset pin had
fallen, and a short core reset could set STATUS event bits
([doc/changes.rst](doc/changes.rst), section 13). Each defect has a test of
its own that fails on revision B and passes on revision C at every size and
at 0.8 ns: the latency bench (`tb/dmttx_latency_tb.sv`), the case
`reset_write` and the reset bench (`tb/dmttx_reset_tb.sv`). Every locked
case and the directed mute bench pass, with `meetings` and `meetings4`
regenerated for the register port's rule, and the new case `final_switch`
catches a mutant of the reader that no other run did.

All four builds were laid out again (runs signoff-24 to signoff-27, run
record signoff-24). dmttx4, the grade and the compact build gave SIGNOFF
PASS and OWN CHECKS PASS. dmttx gave SIGNOFF OPEN and OWN CHECKS PASS: every
check passed but the bench check and the two goals that read its figures.
On this machine the sign-off command's Verilator build of the two-point RTL
bench gives wrong DAC data at the first beat of every run, for the RTL of
revision B as for that of revision C, while its gate-level, coverage and
mutant builds and its four-point bench builds pass. Those items stand in
`signoff/pending` with reasons that start with 'tool:', the bench runs in
the simulator (`make bench_check`) stand in, and dmttx is not signed off at
revision C (run record function-01). Tried again at commit f23ba2e, the
check failed the same way. Equivalence holds from the RTL of
revision C to the synthesized and placed netlists of each build (own
check) and to each routed netlist (the sign-off command's rtl check).

From fresh clones of commits 6685c0f and 4a7c923, with empty build
folders, all four builds gave the same verdicts, dmttx4, the grade and the
compact build with the release bars, and DEFs equal byte for byte to those
of runs signoff-24 to signoff-27 (run record rebuild-02). Release 2.2
(commit 2077ad3) is the last release in which every build gave SIGNOFF
PASS (run records release-2.2 and rebuild-01).

`signoff/pending` also lists `floorplan_check_dmttx4_c`: the
specification's die area for the compact build leaves a starting
utilization of 62.3%, against the requirements' 53% (floorplan document,
section 7.1).

The points below are known limits of what was checked.

- At dmttx the sign-off command's bench check and the goals that read its
  figures are open with 'tool:' reasons (run record function-01). The
  cause inside that Verilator build was not found, and whether the CI
  service's Verilator builds the bench correctly was not seen.
- The latency limit holds for a profile whose `LAST_TONE` is its last
  loaded tone. A higher `LAST_TONE` adds 4/POINTS cycles for each unloaded
  group up to it, and a short symbol B, a stream error, can take longer
  (specification, sections 3.4 and 7.3).
- A re-mark of the active profile after a change of its `LAST_TONE` is paced
  as a switch, so its pair can start a few cycles after its output slot.
  The case generator counts such a pair as steady, which the locked bench
  then holds to the slot, so `final_switch` re-marks only where probing
  showed that the pair keeps its slot, and no case covers the others.
- An event whose toggle falls, raised within about three `clk_reg` cycles
  before a core reset, may be lost (interface datasheet, case R4). The
  window that drops those falls rests on three core periods being shorter
  than one register period.
- The compact build starts at 62.3% utilization, against the 53% of the
  requirements, since its die area is the specification's; the floorplan
  check holds it to 58 to 70% (68.2% routed). It leaves the module 0.21
  points of the drop limit on VSS, and a bump array shifted 12.5 um east or
  north takes it over 2.4% (integration notes, section 14.3).
- The test command's time on the CI service is estimated, not measured,
  for the three-strand lanes: 1,170 to 1,310 s against the aim of 20
  minutes, from 506 and 569 s on this machine, which ran release 2.2's
  test command 2.3 times faster than the service (run record ci-23). The
  three bench steps that each lane gained at revision C were not timed
  there.
- The row table of the released builds (integration notes, section 13) is
  an estimate from the bump studies' ratios, with no new run; lanes 6 to 8
  of a four-point row sit at shifts that were never studied.

- Timing and power through the register-file macros rest on the kit's
  typical-only views with a 10% derate and the specification's macro power,
  so those paths, the power and the drop are estimates. The saving of the
  port gating rests on the kit's register-file Liberty, which charges every
  clock edge (power document, section 9). The DRC deck samples 52 of the
  block's 260 windows, 62 of the derivative's 308 and 52 of the compact
  build's 260.
- The sign-off command's RTL-to-netlist comparison rests 1,342 of 33,885
  compare points (1,950 of 39,933 for dmttx4) on random simulation (runs
  signoff-24 and signoff-25). The own equivalence check, which fails on any
  point it cannot prove, passed on the RTL, synthesized and placed netlists
  at both sizes with scan held off.
- The two-point core insertion, 346.9 ps at SS, leaves 3.1 ps to the limit
  (run signoff-24). The compact build's worst setup path, +16.0 ps, runs
  from the stream input `s_axis_tlast` to the ingress state (run
  signoff-27).
- The grade meets the workload drop limit with 0.18 points to spare on VSS
  (2.22% against 2.4%, run signoff-26), against 0.27 points for dmttx4. The
  bump studies and the row table of the integration notes (sections 12.3,
  13 and 14) were made on the layouts of releases 2.1 and 2.2 and were not
  run again for revision C.
- No sign-off mode times `scan_en`, since each holds it. In the grade of
  run signoff-22 it reached its registers up to 108.8 ps later than the functional budget of
  the test ports (222 ps outside the block on `clk_core`) would allow; the
  own scan-enable check times it with the test-mode budget on `scan_clk`
  at every build (clocking document, section 6.4, review finding F47).
- At 0.8 ns the register clock is exactly 12.5 core periods, so the grade's
  bench sees only two phases of `clk_reg`, and the locked `mute4`,
  `meetings4` and directed cases keep less margin to their takes than at
  888.8 ps (pair 35 of the directed case lands 187.25 to 214.25 cycles
  after its start against a take bound of 205). Every locked case passes at
  that phase; `mute4_1250` and `meetings4_1250`, timed for 0.8 ns, run
  beside them, and the directed bench, which picks its case by size, has
  none (review finding F49).
- All 29 meeting cases of the interface datasheet (section 9) are exercised,
  S4, R4 and R5 only in part, and 18 by the extra meeting run alone. The
  sign-off command takes at most twelve bench runs (run meetings-01), so no
  meeting run is simulated on a netlist or counted at a release.
- The four-point meeting case keeps three weaknesses that the locked bench
  does not let it remove: a pair not judged as steady, outcome trials with
  as little as 1.9 cycles to their bound, and a one-cycle race of the
  bench's word count (review findings F14 to F16, run meetings-02).
- At four points the run `workload` misses a planted fault that starts a
  pair 8 cycles before its output slot, which `sparse` and `errors` catch
  (run seeds-01).
- A four-state module simulation must write all 128 entries of each active
  profile, since an unwritten gain times a zero level is unknown and spreads
  to every sample. For that reason `scan_clocks` ends with unknown DAC data
  in the four-state simulator, on the RTL of revision B as before (review
  finding F44). Sign-off simulates two-state and passes (run xtrace-01,
  integration notes, section 8).
- Two mutants survive and are equivalent at the ports. The mapper's `fire`
  inverted as the enable of `field_b` ([doc/changes.rst](doc/changes.rst),
  section 7), and a port gate's test enable inverted, which clocks that
  macro port on every functional edge while its enable still gates the
  access, so only the power changes (run signoff-20). The two scan mutants
  (an inverted clock on the register tree's group-0 gate and a stuck
  shift-phase bit) are caught only by the RTL run `scan_clocks`, an extra
  run because the stitched netlist shifts the registers that it watches.
- The sign-off command's clock-skew figure (78.4 ps, 72.6 ps for dmttx4,
  62.6 ps for the grade, 67.7 ps for the compact build, runs signoff-24 to
  signoff-27) is the spread of `scan_clk` over both trees in the
  test modes. The clock check measures the core tree's skew.
- The directed mute bench places every register write at least four core
  cycles clear of its landing window, so a symbol inside a window, which
  may take either value, is not exercised (run directed-01). The locked
  bench's `mute` case still mutes whole pairs only (review finding F29).
- The hand-off SDC files take register clock pins inside the block as the
  reference of the port budgets, so they serve flat timing, not the models.
- In the release 1.3 layouts, rows in the bank block's pin channels lay up
  to 45.0 um (45.3 um for dmttx4) from the nearest spare cluster, against
  23.8 um (23.9 um) elsewhere (floorplan document, section 6.2). The spare
  check of revision B passed, and these distances were not measured again.
- The metal-only ECO stage has made two changes, the planted trial of run
  eco-01 and the mute of release 1.4 (run eco-02), and none that needs
  timing repair, which it leaves to the change. Changes do not stack, a used
  spare flop stays off the chains, and a rebuild that renames the nets of the
  routed netlist needs the change descriptions bound again. The frozen check
  reads the router's databases only as DEF, since its reader takes an older
  schema (0.129 against 0.139).
- Pass 1 and pass 2, the radix-16 engines of the two sizes and the reset
  flag of the schedule assertions in five modules repeat code that the
  library's duplicates tool reports. The latency and reset benches repeat
  the locked benches' design instance, clocks and reset set-up, and each
  other's. The directed mute bench repeats the
  locked bench's register and stream script drivers and its clock and
  reset set-up, since the locked bench cannot be changed to share them, and
  its case generator repeats the file writers of the case generator. The
  row-offset script gives each build's figures in an entry of the same
  shape, which the tool reports too.

## Releases

A release is a commit that holds its own flow, configurations and cases, so
it builds as it was from a fresh clone: `git checkout 3d6bbba` and then
`make signoff` build release 1.4, which is the release 1.3 layout with the
mute made on it in metal, and `make POINTS=4 signoff` does the same for
dmttx4. Release 2.0 is commit 1012ed1, release 2.1 commit 73dbcd9 and
release 2.2 commit 2077ad3. Tags (`v1.0` to `v2.1`) may label them in a
working copy, but a fresh clone need not carry them. The change `mute` (`eco/mute/`) and its configurations stay
at commit 3d6bbba; a fresh clone of it rebuilt both two-point layouts byte
for byte (run record release-2.0). [doc/changes.rst](doc/changes.rst)
gives what each release changed, its figures beside those of the release
before and its run record.

## Build and test

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python with NumPy and the ASAP7 platform of the installed flow
scripts (`$FLOW_HOME/platforms/asap7`), besides the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names, with the step that each one runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model and case generator tests and the design descriptions, then for each of the four builds, side by side and each in three strands, the sign-off command on sources, bench, coverage and mutants at its period, the flow through placement, equivalence, early sign-off, floorplan, spare, pin (four points; pin order for the compact build) and reset checks, and on the RTL the directed mute, latency and reset benches and the bench runs in the simulator; it prints each step's time and exits non-zero if any step fails |
| `python3 tests/gen_cases.py [--points 4] [--period 0.8 --suffix _1250]` | writes the bench's cases from the reference model, timed for the size and, for the grade, its core period |
| `make` | synthesis to GDS, the hand-off views, the clock check and the layout pictures |
| `make views` | GDS, abstract, netlist, chain file, SPEF, SDC of each mode and timing models |
| `make model_compare` | the timing models against flat timing of the routed block |
| `make signoff` | the whole flow, `signoff run signoff/dmttx.toml` and the own checks, then each metal-only change named in `SIGNOFF_ECOS` (none in revision B) on that layout |
| `make own_checks` | equivalence, four-state reset check, the bench runs in the simulator, the latency and reset benches on the RTL, scan shift simulation, clock, floorplan, spare, shift IR and scan-enable checks, the directed mute bench on the final netlist, and at four points the pin check against dmttx4's abstract (pin order for the compact build) |
| `make directed_rtl` | the directed mute bench on the RTL, in the four-state simulator and in Verilator, with its cases written again and compared |
| `make bench_check` | every bench run of the build's design description in the simulator, in two states from a random start and in four; it stands in for the sign-off command's bench check at dmttx |
| `make latency_rtl` | the latency bench on the RTL, in the four-state simulator and in Verilator, with its case written from the reference model |
| `make reset_check` | the reset bench on the RTL, in the four-state simulator and in Verilator |
| `make metal_eco_all ECO=NAME` | the metal-only change in `eco/NAME/` on the routed layout, its views, sign-off and own checks ([doc/eco.rst](doc/eco.rst)) |
| `make hold_paths`, `make setup_classes` | the ten worst hold paths of each mode at FF, and the worst setup path of each path class at SS |
| `make POINTS=4 ...` | any target at four points a cycle, in `build/flow/points4`, with `signoff/dmttx4.toml` |
| `make POINTS=4 GRADE=1250 ...` | any target of the 1.25 GHz grade, in `build/flow/points4_1250`, with `signoff/dmttx4_1250.toml` |
| `make POINTS=4 OUTLINE=c ...` | any target of the compact build, in `build/flow/points4_c`, with `signoff/dmttx4_c.toml`; its pin check compares edge, order and layer with dmttx4's |
| `make POINTS=4 OUTLINE=c ir_bumps` | the workload drop with the bump array shifted, for the row rule (any build takes `ir_bumps`) |
| `python3 scripts/row_offsets.py` | each lane's bump shift and estimated drop in an abutted row of the released builds |
| `make lef_compare` | the outline and pins of the two four-point abstracts, once both are built |

The test command runs the shared steps first, then one lane for each
build, dmttx, dmttx4, the grade and the compact build, side by side at 3
threads for dmttx and 4 for each four-point build, 15 in all. Inside each
lane three strands run side by side: the sign-off command's function run
on the RTL; the reset check and the directed benches and bench runs on the
RTL; and the layout
strand, in which equivalence runs beside early sign-off and the floorplan
and spare checks once the placed design stands, with the pin check last.
The function runs and equivalence run at nice 10, so that the layout
chain's single-threaded steps keep their cores. Each step prints its wall
and processor time. On a fresh clone of commit f26a09a, alone on this
machine (15 cores) with an empty `HOME`, its 45 steps passed in 569 s (run
ci-26), against 749 s for release 2.2's lanes one step after another (run
ci-23, commit 59f5665); the working tree of the same commit took 506 s
(run ci-25). The machine is now busy all through, and the function runs,
which end last, take 56% of the processor time. The CI service took
1,726 s for commit 59f5665, 2.3 times this machine's time, so the new
lanes are estimated at 1,170 to 1,310 s there; run record ci-23 gives the
runs, the cause and every step's time, and run record release-2.2 the
release's own 1,750 s. At revision C each lane gained the bench runs in the
simulator and the latency and reset benches, which run in the RTL strand;
on a fresh clone of commit 6685c0f the 57 steps passed in 602 s (run
record ci-27). The folder
`build/` may be a link to a cache, and every result is rebuilt from
committed files. With a `PATH` that lacked the Python and flow set-up,
the test command printed `1 passed, 17 failed` and exited with status 1
(commit eafc6da).

## Documents

The specification, the port and register datasheet, the integration notes,
the review of the plan and the floorplan, clocking, scan, power, metal-only
change and release documents are in `doc/`, and the run records in `runs/`.
